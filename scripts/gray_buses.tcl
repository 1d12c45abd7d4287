# Gray pointer buses against the crossing bounds, run in openroad with DATABASE set (and CORNER, SDC, SPEF_SLOW, SPEF_FAST to override,
# GRAY_MAX_NS and GRAY_SPREAD_NS to tighten)
set check_name GRAY
source [file join [file dirname [file normalize [info script]]] corner_session.tcl]
set delay_limit [limit GRAY_MAX_NS 5.0]
set spread_limit [limit GRAY_SPREAD_NS 1.5]

require_database
if {![info exists ::env(CORNER)]} {
  lassign [run_corners bus [format "%-7s %-6s %-5s %9s %10s %s" bus lane corner max_ns spread_ns result] \
    "%-7s %-6s %-5s %9.3f %10.3f %s"] failed rows
  set longest [tcl::mathfunc::max 0 {*}[lmap row $rows {lindex $row 3}]]
  set spread [tcl::mathfunc::max 0 {*}[lmap row $rows {lindex $row 4}]]
  corner_result $failed $rows 16 "bus and corner" \
    [format "worst delay %.3f ns (limit %.1f), worst spread %.3f ns (limit %.1f)" $longest $delay_limit $spread $spread_limit]
}

# corner of this session
set corner [open_corner]
set block [ord::get_db_block]

# launching flop of a data pin, through buffers
proc launcher {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
}

# the database keeps the brackets of flattened names escaped
proc plain_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

proc sta_pin {inst pin} {
  return [get_pins [string map {[ \\[ ] \\]} [plain_name $inst]]/$pin]
}

proc arrival_ns {pin rise_fall} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rise_fall max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

# synchronizers of the buses, by the RTL's instance names
# The first stage of each is the flop whose data comes from outside its synchronizer.
set buses [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set name [plain_name $inst]
  if {[regexp {^(.*ring\[?(\d)\]?[./]u_write_pointer_sync)[./]} $name -> prefix lane]} {
    set bus write
    set source "lane\\\[?$lane\\\]?\[./\]"
  } elseif {[regexp {^(.*lane\[?(\d)\]?[./]u_read_pointer_sync)[./]} $name -> prefix lane]} {
    set bus read
    set source "ring\\\[?$lane\\\]?\[./\]"
  } else {
    continue
  }
  set launch [launcher [$inst findITerm D]]
  if {$launch eq "" || [string first $prefix [plain_name $launch]] == 0} {
    continue
  }
  if {![regexp $source [plain_name $launch]]} {
    puts "GRAY FAIL: $name takes its data from [plain_name $launch], outside its lane"
    dict lappend buses [list $bus $lane] [list $inst ""]
    continue
  }
  dict lappend buses [list $bus $lane] [list $inst $launch]
}

# delay of each bit from the launching clock pin, clock latency excluded
# Each bit gets its own bound without clock latency, as the constraints give the crossings, so that its
# data arrival starts at the clock pin whatever exceptions the constraints hold. A bit that the
# constraints leave false is unconstrained, and its clock pin's arrival is taken off instead.
dict for {key bits} $buses {
  foreach pair $bits {
    lassign $pair capture launch
    if {$launch ne ""} {
      set_max_delay 100.0 -ignore_clock_latency -from [sta_pin $launch CLK] -to [sta_pin $capture D]
    }
  }
}

set failures 0
foreach bus {write read} {
  foreach lane {0 1 2 3} {
    set key [list $bus $lane]
    set label [expr {$bus eq "write" ? "write pointer ant$lane -> core" : "read pointer core -> ant$lane"}]
    set bits [expr {[dict exists $buses $key] ? [dict get $buses $key] : {}}]
    if {[llength $bits] != 9} {
      puts "GRAY FAIL: $label has [llength $bits] bits, 9 expected"
      puts [format "bus %s ant%d %s %.3f %.3f %s" $bus $lane $corner 0 0 missing]
      incr failures
      continue
    }
    puts $label
    set delays {}
    foreach pair [lsort -dictionary -index 0 [lmap pair $bits {list [plain_name [lindex $pair 0]] {*}$pair}]] {
      lassign $pair capture_name capture launch
      if {$launch eq ""} {
        incr failures
        continue
      }
      set clock_pin [sta_pin $launch CLK]
      set data_pin [sta_pin $capture D]
      set ends [find_timing_paths -from $clock_pin -to $data_pin -path_delay max -unconstrained]
      set clock_arrival [arrival_ns $clock_pin rise]
      if {[llength $ends] == 0 || $clock_arrival eq ""} {
        puts "GRAY FAIL: no timed path from [plain_name $launch] to $capture_name"
        incr failures
        continue
      }
      set end [lindex $ends 0]
      set delay [expr {[$end data_arrival_time] * 1e9}]
      if {[$end is_unconstrained]} {
        set delay [expr {$delay - $clock_arrival}]
      }
      lappend delays $delay
      puts [format "  %-44s -> %-52s %6.3f ns" [plain_name $launch] $capture_name $delay]
    }
    if {[llength $delays] != 9} {
      puts [format "bus %s ant%d %s %.3f %.3f %s" $bus $lane $corner 0 0 incomplete]
      continue
    }
    set longest [tcl::mathfunc::max {*}$delays]
    set spread [expr {$longest - [tcl::mathfunc::min {*}$delays]}]
    set result pass
    if {$longest > $delay_limit || $spread > $spread_limit} {
      set result fail
      incr failures
    }
    puts [format "  max %.3f ns (limit %.1f), spread %.3f ns (limit %.1f): %s" $longest $delay_limit $spread $spread_limit $result]
    puts [format "bus %s ant%d %s %.3f %.3f %s" $bus $lane $corner $longest $spread $result]
  }
}

if {$failures} {
  puts "GRAY FAIL: $failures misses at the $corner corner"
  exit 1
}
exit 0
