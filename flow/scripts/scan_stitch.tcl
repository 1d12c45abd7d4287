# read-data cells, then shared ties
source [file join [file dirname [info script]] channels.tcl]
source [file join [file dirname [info script]] ties.tcl]

# scan chains by location
# a flop whose output feeds only the next flop of its domain (a synchronizer's first stage) is followed by that
# flop in the chain, to avoid a chain that ends on it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {40 * $dbu}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# clock port and inversion behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set input A
      }
      sg13g2_buf_* {
        set input A
      }
      sg13g2_slgcp_* -
      sg13g2_lgcp_* {
        set input CLK
      }
      default {
        error "clock of [$net getName] passes $master [$inst getName]"
      }
    }
    set net [[$inst findITerm $input] getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $inverted]
}

# the design side of an input port, past its port buffer
proc port_input_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# the pin that drives an output port, ahead of its port buffer
proc port_output_sink {bterm} {
  set driver [driver_of [$bterm getNet]]
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

proc output_net {flop} {
  set output [$flop findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# flops by domain
set domain_of [dict create]
set source_of [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $source_of $key]} {
    dict set source_of $key [clock_source $clock_net]
  }
  dict set domain_of $inst [dict get $source_of $key]
  lappend flops $inst
}

# flops that must stay together
set successor [dict create]
set has_predecessor [dict create]
foreach flop $flops {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [dict exists $domain_of $next]
      && [dict get $domain_of $next] eq [dict get $domain_of $flop] && ![dict exists $has_predecessor $next]} {
    dict set successor $flop $next
    dict set has_predecessor $next 1
  }
}

set units [dict create]
set placed [dict create]
foreach pass {heads rest} {
  foreach flop $flops {
    if {[dict exists $placed $flop] || ($pass eq "heads" && [dict exists $has_predecessor $flop])} {
      continue
    }
    set unit {}
    set member $flop
    while {$member ne "" && ![dict exists $placed $member]} {
      lappend unit $member
      dict set placed $member 1
      set member [expr {[dict exists $successor $member] ? [dict get $successor $member] : ""}]
    }
    dict lappend units [dict get $domain_of $flop] $unit
  }
}

# serpentine order in horizontal bands, falling-edge flops first
proc serpentine {units band_height} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set chains {}
foreach port [lsort -unique [lmap {flop domain} $domain_of {lindex $domain 0}]] {
  set ordered {}
  foreach inverted {1 0} {
    if {[dict exists $units [list $port $inverted]]} {
      lappend ordered {*}[serpentine [dict get $units [list $port $inverted]] $band_height]
    }
  }

  if {$port eq "core_clk"} {
    set count 8
    set names [lmap index {0 1 2 3 4 5 6 7} {list "core_scan_in\[$index\]" "core_scan_out\[$index\]"}]
  } elseif {[regexp {^(ant[0-3])_clk$} $port -> lane]} {
    set count 1
    set names [list [list ${lane}_scan_in ${lane}_scan_out]]
  } else {
    utl::error FLW 920 "flops clocked from $port have no scan ports"
  }

  # cut at unit boundaries into chains of about equal length
  set total 0
  foreach unit $ordered {
    incr total [llength $unit]
  }
  set chain {}
  set done 0
  set index 0
  foreach unit $ordered {
    lappend chain {*}$unit
    incr done [llength $unit]
    if {$index < $count - 1 && $done >= ($index + 1) * $total / double($count)} {
      lappend chains [list {*}[lindex $names $index] $chain]
      set chain {}
      incr index
    }
  }
  lappend chains [list {*}[lindex $names $index] $chain]
}

# a buffer at a port that has none
# the flow's port buffering skipped the scan ports, which drove nothing or were tied low until stitching
proc buffer_port {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  foreach iterm [$net getITerms] {
    if {[is_buffer [$iterm getInst]] && ($input ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
      return
    }
  }
  set name [regsub -all {[][]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "port_buffer_$name"]
  set inner [odb::dbNet_create $block "port_net_$name"]
  if {$input} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach entry $chains {
  lassign $entry scan_in scan_out chain
  set previous [port_input_net [$block findBTerm $scan_in]]
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop]
  }

  set sink [port_output_sink [$block findBTerm $scan_out]]
  set old [$sink getNet]
  $sink disconnect
  $sink connect $previous
  set tie [driver_of $old]
  if {$tie ne "" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $old
  }
  puts $report "$scan_in $scan_out [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
close $report

foreach bterm [$block getBTerms] {
  if {[string match *scan_* [$bterm getName]] || [$bterm getName] eq "test_mode"} {
    buffer_port $bterm
  }
}
utl::info FLW 921 "[llength $chains] scan chains stitched"
