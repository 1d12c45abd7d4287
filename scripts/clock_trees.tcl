set check_name CLOCK
source [file join [file dirname [file normalize [info script]]] corner_session.tcl]
set insertion_limit [limit CLOCK_INSERTION_NS 2.7]
set core_skew_limit [limit CLOCK_CORE_SKEW_NS 0.6]
set lane_skew_limit [limit CLOCK_LANE_SKEW_NS 0.5]
set limits [dict create core [list $core_skew_limit $insertion_limit]]
foreach lane {ant0 ant1 ant2 ant3} {
  dict set limits $lane [list $lane_skew_limit $insertion_limit]
}

require_database
if {![info exists ::env(CORNER)]} {
  lassign [run_corners tree [format "%-6s %-5s %6s %12s %9s %s" clock corner sinks insertion_ns skew_ns result] \
    "%-6s %-5s %6d %12.3f %9.3f %s"] failed rows
  set figures {}
  foreach {group pattern skew_limit} [list core core $core_skew_limit lanes ant* $lane_skew_limit] {
    set group_rows [lsearch -all -inline -index 0 -glob $rows $pattern]
    lappend figures [format "%s insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" $group \
      [tcl::mathfunc::max 0 {*}[lmap row $group_rows {lindex $row 3}]] $insertion_limit \
      [tcl::mathfunc::max 0 {*}[lmap row $group_rows {lindex $row 4}]] $skew_limit]
  }
  corner_result $failed $rows 10 "clock and corner" [join $figures {, }]
}

# corner of this session
# derates are removed, so the figures are the trees' own delays
set corner $::env(CORNER)
read_libraries $corner
read_design
unset_timing_derate
set_propagated_clock [all_clocks]
puts "corner $corner: parasitics [load_parasitics SPEF_[string toupper $corner]]"

if {![has_clock_tree]} {
  puts "CLOCK FAIL: the database has no clock tree"
  exit 1
}

# latency is the rising arrival at a sink, the edge every register of the kit acts on, less the
# time of the port edge that caused it (a falling one behind an inverter)
proc latency_ns {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
}

# sinks of each clock: register clock pins and the macros' clock pins
sta::find_timing
set failures 0
foreach clock [dict keys $limits] {
  lassign [dict get $limits $clock] skew_limit insertion_limit
  # a macro's two clock pins belong to different clocks
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {$clock in [lmap pin_clock [get_property $pin clocks] {get_property $pin_clock name}]} {
      lappend sinks $pin
    }
  }
  set macro_pin [expr {$clock eq "core" ? "B_CLK" : "A_CLK"}]
  set macro_count [expr {$clock eq "core" ? 8 : 2}]
  set macros 0
  foreach pin $sinks {
    if {[get_property $pin lib_pin_name] eq $macro_pin} {
      incr macros
    }
  }

  set latencies {}
  foreach pin $sinks {
    set latency [latency_ns $pin]
    if {$latency ne ""} {
      lappend latencies [list $latency [get_full_name $pin]]
    }
  }
  if {[llength $latencies] == 0} {
    puts "CLOCK FAIL: clock $clock reaches no sink"
    puts [format "tree %s %s %d %.3f %.3f %s" $clock $corner 0 0 0 missing]
    incr failures
    continue
  }
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set skew [expr {$latest - $earliest}]

  set result pass
  if {$macros != $macro_count} {
    puts "CLOCK FAIL: clock $clock reaches $macros macro $macro_pin pins, $macro_count expected"
    set result fail
  }
  if {[llength $latencies] != [llength $sinks]} {
    puts "CLOCK FAIL: clock $clock has [expr {[llength $sinks] - [llength $latencies]}] sinks without an arrival"
    set result fail
  }
  if {$skew > $skew_limit || $latest > $insertion_limit} {
    set result fail
  }
  if {$result eq "fail"} {
    incr failures
  }
  puts [format "clock %s: %d sinks (%d macro pins), latency %.3f to %.3f ns, skew %.3f ns (limit %.1f), insertion %.3f ns (limit %.1f): %s" \
    $clock [llength $latencies] $macros $earliest $latest $skew $skew_limit $latest $insertion_limit $result]
  puts "  earliest $earliest_pin"
  puts "  latest   $latest_pin"
  puts [format "tree %s %s %d %.3f %.3f %s" $clock $corner [llength $latencies] $latest $skew $result]
}

if {$failures} {
  puts "CLOCK FAIL: $failures misses at the $corner corner"
  exit 1
}
exit 0
