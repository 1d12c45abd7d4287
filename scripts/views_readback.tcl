set views $::env(VIEWS)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corners {slow {stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
  typ {stdcell_typ_1p20V_25C RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C}
  fast {stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}}

proc finish {file problems figures} {
  if {[llength $problems]} {
    puts "VIEW $file FAIL: [join [lrange $problems 0 4] {; }]; $figures"
    exit 1
  }
  puts "VIEW $file PASS: $figures"
  exit 0
}

# signal ports of the netlist, bit by bit, as {name direction}
proc netlist_ports {} {
  set ports {}
  set channel [open $::views/drx.v]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line - direction first last name]} {
      if {$first eq ""} {
        lappend ports [list $name $direction]
      } else {
        for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
          lappend ports [list "$name\[$bit\]" $direction]
        }
      }
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $channel
  if {![llength $ports]} {
    finish drx.v [list "no ports read from $::views/drx.v"] ""
  }
  return $ports
}

# the lanes enter on the south edge, every other port on the north edge, all on Metal4
proc planned_edge {name} {
  return [expr {[string match ant* $name] ? "south" : "north"}]
}

proc check_lef {} {
  set file drx.lef
  set problems {}
  read_lef $::kit/lef/sg13g2_tech.lef
  if {[catch {read_lef $::views/$file} message]} {
    finish $file [list "read_lef: $message"] ""
  }
  set master [[ord::get_db] findMaster drx]
  if {$master eq "NULL"} {
    finish $file [list "no MACRO drx"] ""
  }
  set width [$master getWidth]
  set height [$master getHeight]

  set edges [dict create south 0 north 0]
  set supply {}
  set pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        dict incr supply "$name [$mterm getSigType] $layer"
      }
      continue
    }
    lappend pins $name
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    if {$layers ne "Metal4"} {
      lappend problems "$name on [join $layers ,], not Metal4"
    }
    set found {}
    foreach box $boxes {
      if {[$box yMin] == 0} {
        lappend found south
      } elseif {[$box yMax] == $height} {
        lappend found north
      } elseif {[$box xMin] == 0} {
        lappend found west
      } elseif {[$box xMax] == $width} {
        lappend found east
      } else {
        lappend found interior
      }
    }
    set found [lsort -unique $found]
    if {$found ne [planned_edge $name]} {
      lappend problems "$name at [join $found ,], planned [planned_edge $name]"
    } else {
      dict incr edges $found
    }
  }

  set ports [lmap port [netlist_ports] {lindex $port 0}]
  foreach port $ports {
    if {$port ni $pins} {
      lappend problems "no pin $port"
    }
  }
  foreach pin $pins {
    if {$pin ni $ports} {
      lappend problems "pin $pin is no port of the netlist"
    }
  }

  # supply pins on TopMetal1 only
  set figures {}
  foreach {net type} {VDD POWER VSS GROUND} {
    set shapes [expr {[dict exists $supply "$net $type TopMetal1"] ? [dict get $supply "$net $type TopMetal1"] : 0}]
    if {!$shapes} {
      lappend problems "no $type pin $net on TopMetal1"
    }
    lappend figures "$net $shapes"
  }
  dict for {key count} $supply {
    if {[lindex $key 2] ne "TopMetal1"} {
      lappend problems "supply pin [lindex $key 0] has $count shapes on [lindex $key 2]"
    }
  }

  # obstructions on Metal1 to Metal5, and none over the supply pins
  set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $obstructed} {
      lappend problems "no obstruction on $layer"
    }
  }
  if {"TopMetal1" in $obstructed} {
    lappend problems "TopMetal1 is obstructed"
  }

  finish $file $problems "[llength $pins] signal pins on Metal4 ([dict get $edges south] south, [dict get $edges north] north),\
    TopMetal1 supply shapes [join $figures {, }], obstructions on [join $obstructed { }]"
}

proc check_lib {corner} {
  set file drx_$corner.lib
  set problems {}
  sta::redirect_string_begin
  set status [catch {read_liberty $::views/$file} message]
  set said [sta::redirect_string_end]
  if {$status} {
    lappend problems "read_liberty: $message"
  }
  foreach line [split $said \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend problems [string trim $line]
    }
  }
  if {[llength $problems]} {
    finish $file $problems ""
  }
  set cell [get_lib_cells -quiet drx_$corner/drx]
  if {![llength $cell]} {
    finish $file [list "no cell drx in library drx_$corner"] ""
  }

  # the corner's own operating conditions
  set channel [open $::views/$file]
  set text [read $channel]
  close $channel
  set wanted [dict get {slow {1.08 125.0} typ {1.2 25.0} fast {1.32 -40.0}} $corner]
  if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text - volts] || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text - degrees]} {
    lappend problems "no nominal voltage and temperature"
    set conditions "unknown"
  } else {
    set conditions "$volts V $degrees C"
    if {$volts != [lindex $wanted 0] || $degrees != [lindex $wanted 1]} {
      lappend problems "made at $conditions, not at [lindex $wanted 0] V [lindex $wanted 1] C"
    }
  }

  set ports [netlist_ports]
  foreach port $ports {
    lassign $port name direction
    set pin [$cell find_liberty_port $name]
    if {$pin eq "NULL"} {
      lappend problems "no pin $name"
    } elseif {[sta::liberty_port_direction $pin] ne $direction} {
      lappend problems "$name is [sta::liberty_port_direction $pin], not $direction"
    }
  }

  set arcs {}
  foreach set [$cell timing_arc_sets] {
    # the clock tree path arcs have no related pin
    if {[$set from] eq "NULL"} {
      dict incr arcs "[$set role] [[$set to] name]"
      continue
    }
    set edge [[lindex [$set timing_arcs] 0] from_edge_name]
    dict incr arcs "[$set role] [[$set from] name] [[$set to] name] $edge"
  }

  # each lane's data is captured on both edges of its clock
  set ddr 0
  foreach lane {0 1 2 3} {
    for {set bit 0} {$bit < 8} {incr bit} {
      foreach role {setup hold} {
        foreach edge {rise fall} {
          if {[dict exists $arcs "$role ant${lane}_clk ant${lane}_data\[$bit\] $edge"]} {
            incr ddr
          } else {
            lappend problems "no $role arc of ant${lane}_data\[$bit\] on the $edge of ant${lane}_clk"
          }
        }
      }
    }
  }

  # configuration link and byte stream on the rising core clock
  foreach port $ports {
    lassign $port name direction
    if {[string match mac_cfg_data* $name] || $name eq "mac_cfg_valid"} {
      foreach role {setup hold} {
        if {![dict exists $arcs "$role core_clk $name rise"]} {
          lappend problems "no $role arc of $name on core_clk"
        }
      }
    } elseif {[string match mac_rx_* $name] || $name eq "mac_cfg_ready"} {
      if {![dict exists $arcs "Reg Clk to Q core_clk $name rise"]} {
        lappend problems "no clock-to-output arc of $name from core_clk"
      }
    }
  }

  finish $file $problems "$conditions, [llength $ports] pins, [dict size $arcs] arc sets, $ddr of 128 lane data setup and hold arcs on both clock edges"
}

proc check_sdc {mode corner} {
  set file drx_$mode.sdc
  set problems {}

  # nothing but resolved SDC commands
  set channel [open $::views/$file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set bare $line
    while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
    if {[regexp {\$} $bare]} {
      lappend problems "line $number substitutes a variable"
    }
    if {[regexp {^\s*(source|proc|set|foreach|for|if|while|expr|namespace|eval|uplevel)\M} $line - word]} {
      lappend problems "line $number is a Tcl command ($word)"
    }
    if {[regexp {\[\s*(expr|at_mean_arrival|mean_clock_arrival)\M} $bare - word]} {
      lappend problems "line $number calls $word"
    }
  }
  close $channel

  lassign [dict get $::corners $corner] cells macro
  read_liberty $::kit/lib/sg13g2_$cells.lib
  read_liberty $::sram/lib/$macro.lib
  sta::redirect_string_begin
  set status [catch {
    read_verilog $::views/drx.v
    link_design drx
    read_spef $::views/drx_$corner.spef
    read_sdc $::views/$file
  } message]
  set said [sta::redirect_string_end]
  if {$status} {
    lappend problems "loading stopped: $message"
  }
  foreach line [split $said \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend problems [string trim $line]
    }
  }
  if {$status || [llength $problems]} {
    finish "$file at $corner" $problems ""
  }

  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {$clocks ne {ant0 ant1 ant2 ant3 core}} {
    lappend problems "clocks [join $clocks ,], not ant0 to ant3 and core"
  }
  set setup [format %.3f [worst_slack -max]]
  set hold [format %.3f [worst_slack -min]]
  finish "$file at $corner" $problems "netlist, drx_$corner.spef and constraints loaded without a warning,\
    [llength $clocks] clocks, worst setup slack $setup ns, hold $hold ns"
}

switch $::env(VIEW) {
  lef {check_lef}
  lib {check_lib $::env(CORNER)}
  sdc {check_sdc $::env(MODE) $::env(CORNER)}
}
