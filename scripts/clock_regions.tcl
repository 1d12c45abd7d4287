# core clock latency by region of the floorplan, at one corner
# DATABASE names a database with a built tree; CORNER is slow (default) or fast. Parasitics come from SPEF_<CORNER>
# when given, else from the routing, the global routes or the placement (corner_session.tcl).
# Regions are found by query: the macro columns, the ring channels between each column's facing macros, split at
# their middle into an inner half (towards the gap) and an outer half, the gap between the columns up to the
# columns' top, and the bands above the gap and above each column. A sink that lies in none of them is counted
# as outside and fails the table, since the plan has no such place.
set check_name CLOCK_REGIONS
source [file join [file dirname [file normalize [info script]]] corner_session.tcl]
source [file join $root flow scripts channel_clock.tcl]

require_database
if {![info exists ::env(CORNER)]} {
  set ::env(CORNER) slow
}
# derates are removed, so the figures are the trees' own delays, as the clock-tree script reads them
set corner [open_corner]
if {![has_clock_tree]} {
  fail_early "the database has no clock tree"
}
unset_timing_derate
sta::find_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns {}
set column_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column_top [expr {max($column_top, [$box yMax])}]
    dict lappend columns [$box xMin] [list [$box xMin] [$box xMax]]
  }
}
if {[dict size $columns] != 2} {
  fail_early "[dict size $columns] macro columns found, two expected"
}
lassign [lsort -integer [dict keys $columns]] west_x east_x
set west [lindex [dict get $columns $west_x] 0]
set east [lindex [dict get $columns $east_x] 0]

set regions [list]
foreach channel [channel_list] {
  lassign [dict get $channel box] x_lo y_lo x_hi y_hi
  set middle [expr {($x_lo + $x_hi) / 2}]
  set name [dict get $channel name]
  if {[lindex [dict get $channel mouth] 0] == $x_hi} {
    lappend regions "channel $name, inner" [list $middle $y_lo $x_hi $y_hi] "channel $name, outer" [list $x_lo $y_lo $middle $y_hi]
  } else {
    lappend regions "channel $name, inner" [list $x_lo $y_lo $middle $y_hi] "channel $name, outer" [list $middle $y_lo $x_hi $y_hi]
  }
}
lappend regions gap [list [lindex $west 1] [$core yMin] [lindex $east 0] $column_top]
lappend regions "band above the gap" [list [lindex $west 1] $column_top [lindex $east 0] [$core yMax]]
lappend regions "band above the west column" [list [$core xMin] $column_top [lindex $west 1] [$core yMax]]
lappend regions "band above the east column" [list [lindex $east 0] $column_top [$core xMax] [$core yMax]]

proc region_of {x y} {
  foreach {name box} $::regions {
    if {[inside $x $y $box]} {
      return $name
    }
  }
  return outside
}

# sinks of each clock, as the clock-tree script takes them
set figures [dict create]
set outside 0
foreach clock {core ant0 ant1 ant2 ant3} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {$clock ni [lmap pin_clock [get_property $pin clocks] {get_property $pin_clock name}]} {
      continue
    }
    set latency [rise_latency $pin]
    if {$latency eq ""} {
      fail_early "[get_full_name $pin] has no arrival of $clock"
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    # a macro's clock pin lies on its edge that faces its channel, and counts in that channel
    if {[[$inst getMaster] isBlock]} {
      foreach channel [channel_list] {
        if {$inst eq [dict get $channel lower] || $inst eq [dict get $channel upper]} {
          set y [lindex [dict get $channel mouth] 1]
        }
      }
    }
    set region [region_of $x $y]
    if {$region eq "outside"} {
      incr outside
    }
    dict lappend figures [list $clock $region] $latency
  }
}

puts ""
puts [format "%-5s %-30s %6s %8s %8s %8s" clock region sinks min_ns mean_ns max_ns]
foreach clock {core ant0 ant1 ant2 ant3} {
  set all {}
  foreach {name box} [concat $regions [list outside {}]] {
    if {![dict exists $figures [list $clock $name]]} {
      continue
    }
    set values [dict get $figures [list $clock $name]]
    lappend all {*}$values
    if {$clock ne "core"} {
      continue
    }
    puts [format "%-5s %-30s %6d %8.3f %8.3f %8.3f" $clock $name [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  puts [format "%-5s %-30s %6d %8.3f %8.3f %8.3f  skew %.3f" $clock "all sinks" [llength $all] $low \
    [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $high [expr {$high - $low}]]
}
if {$outside} {
  puts "$check_name FAIL: $outside sinks lie in no region of the plan"
  exit 1
}
puts "$check_name DONE: corner $corner"
exit 0
