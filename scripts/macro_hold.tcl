set check_name "MACRO HOLD"
source [file join [file dirname [file normalize [info script]]] corner_session.tcl]
set slack_limit [limit MACRO_HOLD_SLACK_NS 0.0 min]

require_database
if {![info exists ::env(CORNER)]} {
  lassign [run_corners macro [format "%-26s %-5s %5s %5s %9s %-12s %s" macro corner timed tied slack_ns pin result] \
    "%-26s %-5s %5d %5d %9.3f %-12s %s"] failed rows
  set worst ""
  foreach row $rows {
    if {$worst eq "" || [lindex $row 4] < [lindex $worst 4]} {
      set worst $row
    }
  }
  set figures "no macro results"
  if {$worst ne ""} {
    lassign $worst macro corner timed tied slack pin
    set inputs [tcl::mathop::+ 0 {*}[lmap row [lsearch -all -inline -index 1 -exact $rows slow] {lindex $row 2}]]
    set figures [format "worst hold slack %.3f ns at %s/%s, %s corner (limit %.3f), %d inputs timed" \
      $slack $macro $pin $corner $slack_limit $inputs]
  }
  corner_result $failed $rows 16 "macro and corner" $figures
}

# corner of this session
set corner [open_corner]
set block [ord::get_db_block]

# inputs of each macro
# a tied input has no hold check, while an input driven by logic fails if it is untimed or open
set macros 0
set failures 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set timed 0
  set tied 0
  set problems {}
  set worst_slack ""
  set worst_pin ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] in {A_CLK B_CLK}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$mterm getName] open"
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[[$other getInst] getMaster] getName]
      }
    }
    if {[string match sg13g2_tie* $driver]} {
      incr tied
      continue
    }
    set slack [get_property [get_pins [string map {[ \\[ ] \\]} $name]/[$mterm getName]] slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend problems "[$mterm getName] untimed"
      continue
    }
    incr timed
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_pin [$mterm getName]
    }
  }

  set result pass
  if {[llength $problems] || $worst_slack eq "" || $worst_slack < $slack_limit} {
    set result fail
    incr failures
  }
  if {$worst_slack eq ""} {
    set worst_slack 0
    set worst_pin none
  }
  puts [format "%s: %d inputs timed, %d tied, worst hold slack %.3f ns at %s (limit %.3f): %s" \
    $name $timed $tied $worst_slack $worst_pin $slack_limit $result]
  foreach problem $problems {
    puts "  $problem"
  }
  puts [format "macro %s %s %d %d %.3f %s %s" $name $corner $timed $tied $worst_slack $worst_pin $result]
}

if {$macros != 8} {
  puts "$check_name FAIL: $macros macros found, 8 expected"
  exit 1
}
if {$failures} {
  puts "$check_name FAIL: $failures of $macros macros miss at the $corner corner"
  exit 1
}
exit 0
