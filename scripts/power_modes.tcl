set check_name POWER
source [file join [file dirname [file normalize [info script]]] corner_session.tcl]
set idle_limit_pct [limit POWER_IDLE_PCT 15.0]
set annotation_limit_pct 95.0

foreach name {DATABASE FULL_SAIF IDLE_SAIF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail_early "$name is not set or its file is missing"
  }
}
set defaults [dict create FULL_SCOPE drx_power_trace/tb/dut IDLE_SCOPE drx_idle_tb/dut \
  FULL_SOURCE "+test=workload of the testbench" IDLE_SOURCE "the idle bench, receive off with all clocks running"]
dict for {name value} $defaults {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

# both modes, one session each
# a session reads one activity file only, so that no pin keeps an activity from the other mode
if {![info exists ::env(POWER_MODE)]} {
  set results [dict create]
  set parasitics [dict create]
  foreach mode {full idle} {
    lassign [run_session POWER_MODE $mode power] status lines
    foreach words $lines {
      if {[lindex $words 0] eq "figures" && [llength $words] == 6 && [lindex $words 1] eq $mode
          && [llength [lsearch -all -not -regexp [lrange $words 2 end] {^[0-9]+(\.[0-9]+)?$}]] == 0} {
        dict set results $mode [lrange $words 2 end]
      } elseif {[lindex $words 0] eq "parasitics" && [lindex $words 1] eq $mode} {
        dict set parasitics $mode [lrange $words 2 end]
      } else {
        puts "POWER FAIL: unparsed result line from the $mode session: power $words"
        exit 1
      }
    }
    if {$status || ![dict exists $results $mode] || ![dict exists $parasitics $mode]} {
      puts "POWER FAIL: the $mode mode gave no result"
      exit 1
    }
  }
  unset ::env(POWER_MODE)

  puts ""
  puts "power at the typical corner (1.20 V, 25 C), standard cells and macros apart, in mW"
  puts [format "%-10s %9s %9s %9s %10s  %s" mode cells clock macros annotated activity]
  foreach mode {full idle} {
    lassign [dict get $results $mode] cells clock macros annotated
    set label [expr {$mode eq "full" ? "full load" : "idle"}]
    set source $::env([string toupper $mode]_SOURCE)
    puts [format "%-10s %9.3f %9.3f %9.3f %9.1f%%  %s (%s)" $label $cells $clock $macros $annotated $source \
      $::env([string toupper $mode]_SAIF)]
  }
  puts "cells: every standard cell, clock trees included; clock: the trees and root gates alone; annotated: pins with activity"
  foreach mode {full idle} {
    puts "parasitics of $mode: [join [dict get $parasitics $mode]]"
  }
  set full [lindex [dict get $results full] 0]
  set idle [lindex [dict get $results idle] 0]
  if {$full <= 0.0} {
    puts "POWER FAIL: full-load power is $full mW"
    exit 1
  }
  set ratio [expr {100.0 * $idle / $full}]
  set figures [format "idle %.3f mW is %.1f %% of full load %.3f mW in the standard cells (limit %.1f %%)" \
    $idle $ratio $full $idle_limit_pct]
  if {$ratio > $idle_limit_pct} {
    puts "POWER FAIL: $figures"
    exit 1
  }
  puts "POWER PASS: $figures"
  exit 0
}

# typical corner
set mode $::env(POWER_MODE)
read_libraries typical typical
read_design
set clocks [propagate_built_clocks]
set parasitics [load_parasitics SPEF 1]

# activity of every net of the netlist from the simulation's trace
# only the nets of the netlist's own level are traced, so each net's toggle rate and time high are set on
# all pins of that net
proc read_activity {path scope} {
  set scope_list [split $scope /]
  set depth [llength $scope_list]
  set input [open $path r]
  set stack {}
  set duration 0
  set unit_ns 1e-3
  set nets [dict create]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*\(DURATION\s+(\d+)\)} $line -> value]} {
      set duration $value
    } elseif {[regexp {^\s*\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> number unit]} {
      set unit_ns [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\s*\(INSTANCE\s+(\S+)\s*$} $line -> name]} {
      lappend stack $name
    } elseif {[regexp {^\s*\(NET\s*$} $line]} {
      lappend stack ""
    } elseif {[regexp {^\s*\)\s*$} $line]} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\s*\((\S+)\s+\(T0\s+\d+\)\s+\(T1\s+(\d+)\).*\(TC\s+(\d+)\)} $line -> net high toggles]} {
      set instances [lsearch -all -inline -not -exact $stack ""]
      if {[lrange $instances 0 $depth-1] eq $scope_list} {
        set name [join [concat [lrange $instances $depth end] [list [string map {\\ {}} $net]]] .]
        dict set nets $name [list [expr {$high * $unit_ns}] $toggles]
      }
    }
  }
  close $input
  return [list [expr {$duration * $unit_ns}] $nets]
}

set saif $::env([string toupper $mode]_SAIF)
set scope $::env([string toupper $mode]_SCOPE)
lassign [read_activity $saif $scope] duration_ns nets
if {$duration_ns <= 0.0 || [dict size $nets] == 0} {
  fail_early "$saif holds no activity below $scope"
}
set matched 0
dict for {name entry} $nets {
  lassign $entry high_ns toggles
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density [expr {$toggles / $duration_ns}] -duty [expr {$high_ns / $duration_ns}]
    incr matched
  }
}

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set pin_count 0
set unannotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    incr pin_count $count
    if {$source eq "unannotated"} {
      set unannotated $count
    }
  }
}
set annotated_pct [expr {$pin_count ? 100.0 * ($pin_count - $unannotated) / $pin_count : 0.0}]
puts [format "%s: %d of %d traced nets matched, activity on %.1f %% of the pins, from %s (%.0f ns, scope %s); parasitics %s, clocks %s" \
  $mode $matched [dict size $nets] $annotated_pct $saif $duration_ns $scope $parasitics $clocks]
if {$annotated_pct < $annotation_limit_pct} {
  fail_early [format "only %.1f %% of the pins have activity from the simulation (at least %.0f %%)" $annotated_pct $annotation_limit_pct]
}

# groups: total, sequential, combinational, clock, macro and pad, each internal, switching, leakage and total
report_power
set groups [sta::design_power [sta::cmd_scene]]
set total [lindex $groups 3]
set clock [lindex $groups 15]
set macro [lindex $groups 19]
set pad [lindex $groups 23]
set cells_mw [expr {($total - $macro - $pad) * 1e3}]
puts "power parasitics $mode $parasitics"
puts [format "power figures %s %.4f %.4f %.4f %.1f" $mode $cells_mw [expr {$clock * 1e3}] [expr {$macro * 1e3}] $annotated_pct]
exit 0
