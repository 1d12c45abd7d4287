set root [file dirname [file dirname [file normalize [info script]]]]

# the calling script sets check_name before it sources this file
proc fail_early {message} {
  puts "$::check_name FAIL: $message"
  exit 1
}

proc require_database {} {
  if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    fail_early "DATABASE does not name an existing database"
  }
}

# one session of the calling script
# the calling script runs again in a new openroad with the variable set, and the words after the tag of
# each result line are returned
proc run_session {variable value tag} {
  set ::env($variable) $value
  set status [catch {exec [info nameofexecutable] -exit -no_init -no_splash [info script] 2>@1} output]
  puts $output
  set results {}
  foreach line [split $output \n] {
    if {[string match "$tag *" $line]} {
      lappend results [lrange $line 1 end]
    }
  }
  return [list $status $results]
}

# a limit that the environment may tighten but never loosen
proc limit {variable value {bound max}} {
  if {![info exists ::env($variable)]} {
    return $value
  }
  set given $::env($variable)
  if {![string is double -strict $given]} {
    fail_early "$variable is not a number: $given"
  }
  if {($bound eq "max" && $given > $value) || ($bound eq "min" && $given < $value)} {
    fail_early "$variable $given would loosen the limit of $value"
  }
  return $given
}

# both corners, one session each, and their table
# a session holds one corner only, so that every arrival in it belongs to that corner
proc run_corners {tag heading row_format} {
  set failed 0
  set rows {}
  foreach corner {slow fast} {
    lassign [run_session CORNER $corner $tag] status results
    if {$status} {
      set failed 1
    }
    lappend rows {*}$results
  }
  unset ::env(CORNER)
  puts ""
  puts $heading
  foreach row $rows {
    puts [format $row_format {*}$row]
  }
  return [list $failed $rows]
}

# result line over both corners; a row passes only when its last word is pass
proc corner_result {failed rows expected subject figures} {
  set misses [llength [lsearch -all -not -exact [lmap row $rows {lindex $row end}] pass]]
  set problems {}
  if {[llength $rows] != $expected} {
    lappend problems "[llength $rows] of $expected $subject results"
  }
  if {$misses} {
    lappend problems "$misses of [llength $rows] $subject results miss"
  }
  if {$failed && ![llength $problems]} {
    lappend problems "a corner session failed"
  }
  if {[llength $problems]} {
    puts "$::check_name FAIL: [join $problems {, }]; $figures"
    exit 1
  }
  puts "$::check_name PASS: $expected of $expected $subject results pass; $figures"
  exit 0
}

# libraries of a corner
# the standard cells are read from the flow platform (revision 0.1.3) as in the flow and sign-off, not from the
# kit's own copy (revision 0.1.4), whose delays differ by a few percent
proc read_libraries {corner {corners {slow fast}}} {
  set flow [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2/lib
  set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set libraries [dict create \
    slow [list $flow/sg13g2_stdcell_slow_1p08V_125C.lib $kit/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
    typical [list $flow/sg13g2_stdcell_typ_1p20V_25C.lib $kit/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib] \
    fast [list $flow/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
  if {$corner ni $corners} {
    fail_early "unknown corner $corner"
  }
  foreach library [dict get $libraries $corner] {
    if {![file exists $library]} {
      fail_early "library $library not found"
    }
    read_liberty $library
  }
}

# design and constraints
# port budgets count from the built tree's arrivals, as in sign-off
proc read_design {} {
  read_db $::env(DATABASE)
  if {[has_clock_tree]} {
    set ::clock_tree_built 1
  }
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$::root/constraints/func.sdc"}]
  if {![file exists $sdc]} {
    fail_early "constraints $sdc not found"
  }
  read_sdc $sdc
}

proc has_clock_tree {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# clocks stay ideal until the tree is built, because an unbuffered clock net's slew would swamp every
# clock-to-output delay and the internal power of every register
proc propagate_built_clocks {} {
  if {[has_clock_tree]} {
    set_propagated_clock [all_clocks]
    return propagated
  }
  return "ideal (no clock tree yet)"
}

# every driver with a load must have parasitics, input ports included
# open drivers, such as the tree's dummy loads and the macros' unused outputs, have nothing to annotate
proc require_annotation {source} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set slash [string last / $name]
    if {$slash < 0} {
      lappend missing $name
      continue
    }
    set driver [get_pins -quiet [string map {[ \\[ ] \\]} [string range $name 0 $slash-1]][string range $name $slash end]]
    if {![llength $driver]} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "NULL" && [llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fail_early "[llength $missing] driven nets have no parasitics from $source, such as [join [lrange $missing 0 4] {, }]"
  }
}

# parasitics from a SPEF file, the routing or the placement
proc load_parasitics {spef_variable {require_placement 0}} {
  set block [ord::get_db_block]
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set placed 0
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set placed 1
      break
    }
  }

  if {[info exists ::env($spef_variable)]} {
    if {![file exists $::env($spef_variable)]} {
      fail_early "parasitics $::env($spef_variable) not found"
    }
    read_spef $::env($spef_variable)
    require_annotation $::env($spef_variable)
    return "read from $::env($spef_variable)"
  }
  if {$routed} {
    extract_parasitics -ext_model_file $flow_home/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    require_annotation "the extraction"
    return "extracted from the routing with the platform's typical rules"
  }
  # a global-routed database keeps its routes, and timing after global route reads them as the flow does
  if {[grt::have_routes]} {
    uplevel #0 [list source $flow_home/platforms/ihp-sg13g2/setRC.tcl]
    estimate_parasitics -global_routing
    return "estimated from the global routes (no detailed routing, no SPEF)"
  }
  if {$require_placement && !$placed} {
    fail_early "the database is not placed and no SPEF is given"
  }
  uplevel #0 [list source $flow_home/platforms/ihp-sg13g2/setRC.tcl]
  estimate_parasitics -placement
  return "estimated from placement (no routing, no SPEF)"
}

# libraries, design, clocks and parasitics of the session's corner
proc open_corner {} {
  set corner $::env(CORNER)
  read_libraries $corner
  read_design
  set clocks [propagate_built_clocks]
  set parasitics [load_parasitics SPEF_[string toupper $corner]]
  puts "corner $corner: parasitics $parasitics, clocks $clocks"
  return $corner
}
