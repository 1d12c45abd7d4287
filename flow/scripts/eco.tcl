set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(INPUT)
source $platform/setRC.tcl
source $::env(HOOKS)/fastroute.tcl

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# extraction runs in sessions of its own, because extract_parasitics drops the router's patches from the
# database that it reads, which the rerouting and the written database would then lack
proc extracted {database} {
  foreach corner {slow fast} {
    set spef [file join $::env(TMPDIR) drx_eco_[pid]_$corner.spef]
    set ::env(DATABASE) $database
    set ::env(CORNER) $corner
    set ::env(SPEF) $spef
    exec [info nameofexecutable] -exit -no_init -threads 4 $::env(HOOKS)/extract.tcl >@ stdout 2>@ stderr
    read_spef -corner $corner $spef
    file delete $spef
  }
}

# fanout is left out of the count, since the timer counts antenna diodes as loads
proc summary {when} {
  set report [file join $::env(REPORTS) eco_$when]
  report_check_types -max_slew -max_capacitance -violators > $report.checks.txt
  report_checks -path_delay max -group_path_count 5 -format end > $report.paths.txt
  report_checks -path_delay min -group_path_count 5 -format end >> $report.paths.txt
  set stream [open $report.checks.txt]
  set violations [regexp -all {VIOLATED} [read $stream]]
  close $stream
  utl::info FLW 980 [format "%s: setup %.3f ns, hold %.3f ns, %d setup endpoints, %d slew and capacitance pins" \
    $when [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [sta::endpoint_violation_count max] $violations]
}

# pins of every net before the repairs
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

set block [ord::get_db_block]
extracted $::env(INPUT)
summary before
set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# delay lines
# the tree stage's setup repair leaves runs of single-load sg13g2_buf_1 in series (34 runs of up to 32 in release
# 1.1 run D), which add up to 3 ns to setup paths and drive nothing else, so runs of three or more are
# removed before the repairs below, whose hold repair restores any delay that hold needed
proc single_load_buffer {inst} {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} {
    return 0
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set load [$iterm getInst]
    }
  }
  return [expr {$loads == 1 ? $load : 0}]
}
set delay_line {}
set lines 0
foreach inst [$block getInsts] {
  if {[single_load_buffer $inst] eq 0} {
    continue
  }
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [single_load_buffer $driver] ne 0} {
    continue
  }
  set run {}
  set member $inst
  while {[set next [single_load_buffer $member]] ne 0} {
    lappend run [$member getName]
    set member $next
  }
  if {[llength $run] >= 3} {
    lappend delay_line {*}$run
    incr lines
  }
}
# the last buffer's load moves to the line's input net, and the buffers and their nets go
foreach name $delay_line {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
utl::info FLW 983 "[llength $delay_line] buffers in $lines delay lines removed"

# repairs
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap,buffer"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# weak buffers on long nets (net_span.tcl)
# repair_design sees wire-load estimates for the nets it creates, so a buffer it adds near a driver can break the
# slew limit at far SRAM pins once routed; only the buffers that the repairs above added are looked at
source $::env(HOOKS)/net_span.tcl
set added [lmap inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} {
    continue
  }
  set inst
}]
set upsized [upsize_far_buffers $added sg13g2_buf_4]
utl::info FLW 982 "$upsized new buffers with loads over 300 um away take sg13g2_buf_4"

# legal positions for new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# reroute the touched nets
# the router cannot read back its own off-grid jogs at macro and block pins (DRT-1010), so every net on such a
# pin is routed again too
set after [net_pins $block]
set touched 0
dict for {name entries} $after {
  set net [$block findNet $name]
  if {![dict exists $before $name] || [dict get $before $name] ne $entries
      || [string match "*RM_IHPSG13_2P_256x32_c2_bm_bist*" $entries] || [llength [$net getBTerms]] > 0} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 981 "$touched nets to reroute"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/5_4_eco_drc.rpt \
  -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS)/5_4_eco_drc.rpt \
    -verbose 1
}
check_antennas

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUTPUT)
extracted $::env(OUTPUT)
summary after
