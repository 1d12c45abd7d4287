set check_name GRAY
source [file join [file dirname [file normalize [info script]]] corner_session.tcl]
set delay_limit [limit GRAY_MAX_NS 5.0]
set spread_limit [limit GRAY_SPREAD_NS 1.5]

# header fields of a SPEF file
proc spef_header {path} {
  set input [open $path r]
  set header [dict create]
  for {set count 0} {$count < 40 && [gets $input line] >= 0} {incr count} {
    if {[regexp {^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION)\s+"?([^"]*)"?\s*$} $line -> key value]} {
      dict set header $key $value
    }
  }
  close $input
  return $header
}

# the extraction that made a corner's file, from its place in the build
# the flow's own SPEF has one nominal corner, since the platform's RCX_RULES hold only one
proc extraction_origin {corner path} {
  set variable SPEF_[string toupper $corner]_ORIGIN
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  set name [file tail $path]
  if {$name eq "6_final.spef"} {
    return "the flow's final report, OpenRCX with the platform's RCX_RULES at its one nominal corner"
  }
  if {[file tail [file dirname $path]] eq "parasitics" && [regexp {^(slow|typ|fast)\.spef$} $name -> made_for]} {
    if {$made_for ne $corner} {
      fail_early "SPEF_[string toupper $corner] is the $made_for extraction $path"
    }
    return "make parasitics (flow/scripts/extract.tcl), OpenRCX at the $made_for corner"
  }
  fail_early "the extraction of $path is not known from its place; set $variable"
}

# every corner needs its own file, read and annotated, never an extraction of this session
proc corner_spef {corner} {
  set variable SPEF_[string toupper $corner]
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail_early "$variable is not set"
  }
  set path [file normalize $::env($variable)]
  if {![file isfile $path] || [file size $path] == 0} {
    fail_early "$variable $path is missing or empty"
  }
  set header [spef_header $path]
  foreach key {SPEF DESIGN PROGRAM} {
    if {![dict exists $header $key]} {
      fail_early "$variable $path has no *$key line in its header"
    }
  }
  return [list $path $header]
}

require_database
if {![info exists ::env(CORNER)]} {
  set extraction [dict create]
  foreach corner {slow fast} {
    lassign [corner_spef $corner] path header
    dict set extraction $corner [list $path $header [extraction_origin $corner $path]]
  }

  # one session a corner
  # a session holds one corner only, so that every arrival in it belongs to that corner
  set failed 0
  set results [dict create]
  foreach corner {slow fast} {
    lassign [run_session CORNER $corner gray] status lines
    if {$status} {
      puts "GRAY FAIL: the $corner session reported a failure"
      set failed 1
    }
    foreach words $lines {
      if {[lindex $words 0] eq "spef" && [llength $words] == 3 && [lindex $words 1] eq $corner} {
        dict set results $corner spef [lindex $words 2]
      } elseif {[lindex $words 0] eq "bus" && [llength $words] == 8 && [lindex $words 3] eq $corner
                && [lindex $words 1] in {write read} && [lindex $words 2] in {0 1 2 3}
                && [string is double -strict [lindex $words 4]] && [string is double -strict [lindex $words 5]]
                && [string is double -strict [lindex $words 6]] && [lindex $words 7] in {pass fail incomplete}} {
        lassign $words - bus lane - longest shortest spread result
        dict set results $corner [list $bus $lane] [list $longest $shortest $spread $result]
      } else {
        puts "GRAY FAIL: unparsed result line from the $corner session: gray $words"
        set failed 1
      }
    }
  }
  unset ::env(CORNER)

  # extraction of each corner
  puts ""
  puts "parasitics"
  foreach corner {slow fast} {
    lassign [dict get $extraction $corner] path header origin
    set fields {}
    foreach key {PROGRAM VERSION DATE} {
      if {[dict exists $header $key]} {
        lappend fields "[string tolower $key] [dict get $header $key]"
      }
    }
    set fields [join $fields ", "]
    puts "  $corner: $path"
    puts "        made by $origin; header $fields"
    if {![dict exists $results $corner spef] || [dict get $results $corner spef] ne $path} {
      puts "GRAY FAIL: the $corner session did not report reading $path"
      set failed 1
    }
  }
  if {[lindex [dict get $extraction slow] 0] eq [lindex [dict get $extraction fast] 0]} {
    puts "  note: both corners read the same file, so they differ in their cells only"
  }

  # one row a bus, delay and spread at each corner
  puts ""
  puts [format "delay and spread in ns, data path from the launching clock pin, limits %.1f and %.1f" $delay_limit $spread_limit]
  puts [format "%-32s %9s %9s %9s %9s  %s" bus slow_max slow_sprd fast_max fast_sprd result]
  set misses 0
  set worst_delay 0.0
  set worst_spread 0.0
  foreach bus {write read} {
    foreach lane {0 1 2 3} {
      set label [expr {$bus eq "write" ? "write pointer ant$lane -> core" : "read pointer core -> ant$lane"}]
      set cells {}
      set row_result pass
      foreach corner {slow fast} {
        if {![dict exists $results $corner [list $bus $lane]]} {
          lappend cells "        -" "        -"
          set row_result missing
          continue
        }
        lassign [dict get $results $corner [list $bus $lane]] longest shortest spread result
        lappend cells [format "%9.3f" $longest] [format "%9.3f" $spread]
        set worst_delay [expr {max($worst_delay, $longest)}]
        set worst_spread [expr {max($worst_spread, $spread)}]
        if {$result ne "pass" && $row_result eq "pass"} {
          set row_result $result
        }
      }
      if {$row_result ne "pass"} {
        incr misses
      }
      puts [format "%-32s %s %s %s %s  %s" $label {*}$cells $row_result]
    }
  }

  set figures [format "worst delay %.3f ns (limit %.1f), worst spread %.3f ns (limit %.1f)" \
    $worst_delay $delay_limit $worst_spread $spread_limit]
  if {$misses || $failed} {
    puts "GRAY FAIL: $misses of 8 buses miss or lack a corner; $figures"
    exit 1
  }
  puts "GRAY PASS: 8 of 8 buses pass at the slow and fast corners; $figures"
  exit 0
}

# corner of this session
set corner $::env(CORNER)
lassign [corner_spef $corner] spef_path spef_fields
open_corner
set block [ord::get_db_block]
if {[dict get $spef_fields DESIGN] ne [$block getName]} {
  fail_early "$spef_path is a SPEF of [dict get $spef_fields DESIGN], not of [$block getName]"
}
puts "gray spef $corner $spef_path"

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

proc arrival_ns {pin rise_fall min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rise_fall $min_max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

# synchronizers of the buses, by the RTL's instance names
# the first stage of each is the flop whose data comes from outside its synchronizer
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

# latest and earliest delay of each bit from the launching clock pin, clock latency excluded
# each bit gets its own max and min delay so that its arrivals start at the launching clock pin, and the
# hold false paths are removed first, because a false path outranks any min delay
foreach clock [all_clocks] {
  unset_path_exceptions -hold -from $clock
}
dict for {key bits} $buses {
  foreach pair $bits {
    lassign $pair capture launch
    if {$launch ne ""} {
      set_max_delay 100.0 -ignore_clock_latency -from [sta_pin $launch CLK] -to [sta_pin $capture D]
      set_min_delay -100.0 -ignore_clock_latency -from [sta_pin $launch CLK] -to [sta_pin $capture D]
    }
  }
}

# delay of one bit at one side; an unconstrained end counts from time zero, so its clock arrival is taken off
proc bit_delay {clock_pin data_pin min_max} {
  set ends [find_timing_paths -from $clock_pin -to $data_pin -path_delay $min_max -unconstrained]
  set clock_arrival [arrival_ns $clock_pin rise $min_max]
  if {[llength $ends] == 0 || $clock_arrival eq ""} {
    return ""
  }
  set end [lindex $ends 0]
  set delay [expr {[$end data_arrival_time] * 1e9}]
  if {[$end is_unconstrained]} {
    set delay [expr {$delay - $clock_arrival}]
  }
  return $delay
}

set failures 0
foreach bus {write read} {
  foreach lane {0 1 2 3} {
    set key [list $bus $lane]
    set label [expr {$bus eq "write" ? "write pointer ant$lane -> core" : "read pointer core -> ant$lane"}]
    set bits [expr {[dict exists $buses $key] ? [dict get $buses $key] : {}}]
    if {[llength $bits] != 9} {
      puts "GRAY FAIL: $label has [llength $bits] bits, 9 expected"
      puts [format "gray bus %s %d %s 0 0 0 incomplete" $bus $lane $corner]
      incr failures
      continue
    }
    puts "$label (latest, earliest)"
    set latest {}
    set earliest {}
    foreach pair [lsort -dictionary -index 0 [lmap pair $bits {list [plain_name [lindex $pair 0]] {*}$pair}]] {
      lassign $pair capture_name capture launch
      if {$launch eq ""} {
        continue
      }
      set clock_pin [sta_pin $launch CLK]
      set data_pin [sta_pin $capture D]
      set late [bit_delay $clock_pin $data_pin max]
      set early [bit_delay $clock_pin $data_pin min]
      if {$late eq "" || $early eq ""} {
        puts "GRAY FAIL: no timed path from [plain_name $launch] to $capture_name"
        continue
      }
      lappend latest $late
      lappend earliest $early
      puts [format "  %-44s -> %-52s %6.3f %6.3f ns" [plain_name $launch] $capture_name $late $early]
    }
    if {[llength $latest] != 9} {
      puts [format "gray bus %s %d %s 0 0 0 incomplete" $bus $lane $corner]
      incr failures
      continue
    }

    # spread: the latest bit's late arrival against the earliest bit's early arrival
    set longest [tcl::mathfunc::max {*}$latest]
    set shortest [tcl::mathfunc::min {*}$earliest]
    set spread [expr {$longest - $shortest}]
    set result pass
    if {$longest > $delay_limit || $spread > $spread_limit} {
      set result fail
      incr failures
    }
    puts [format "  latest %.3f ns (limit %.1f), earliest %.3f ns, spread %.3f ns (limit %.1f): %s" \
      $longest $delay_limit $shortest $spread $spread_limit $result]
    puts [format "gray bus %s %d %s %.3f %.3f %.3f %s" $bus $lane $corner $longest $shortest $spread $result]
  }
}

if {$failures} {
  puts "GRAY FAIL: $failures misses at the $corner corner"
  exit 1
}
exit 0
