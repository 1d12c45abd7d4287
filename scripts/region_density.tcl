# cell density of the floorplan's regions against the plan, run in openroad with DATABASE set (REGION_MARGIN_PCT to tighten)
set check_name REGION
source [file join [file dirname [file normalize [info script]]] corner_session.tcl]

# A region may run lighter than planned, and only a fuller one crowds the routes through it.
set margin_pct [limit REGION_MARGIN_PCT 3.0]

require_database
read_db $::env(DATABASE)

set block [ord::get_db_block]
set units_per_micron [$block getDefUnits]
set core [$block getCoreArea]

# macro columns
set west_right [$core xMin]
set east_left [$core xMax]
set column_top [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$middle < ([$core xMin] + [$core xMax]) / 2} {
    set west_right [expr {max($west_right, [$box xMax])}]
  } else {
    set east_left [expr {min($east_left, [$box xMin])}]
  }
  set column_top [expr {max($column_top, [$box yMax])}]
}

# regions of the floorplan: name, box, planned density, units planned there
# instance names are compared without their escapes and brackets
set regions [list \
  gap [list $west_right [$core yMin] $east_left $column_top] 40 \
    {u_lane u_ring g_branch0.u_reader g_branch1.u_reader g_branch2.u_reader g_branch3.u_reader g_branch0.u_rotator g_branch3.u_rotator} \
  band_above_gap [list $west_right $column_top $east_left [$core yMax]] 55 \
    {g_branch1.u_rotator g_branch2.u_rotator u_combiner g_correlator u_max_search u_phase_loop} \
  band_above_west [list [$core xMin] $column_top $west_right [$core yMax]] 39 \
    {g_branch0.u_barker_mf g_branch1.u_barker_mf g_branch0.u_early_late g_branch1.u_early_late u_barker_despreader u_plcp u_mac_out} \
  band_above_east [list $east_left $column_top [$core xMax] [$core yMax]] 33 \
    {g_branch2.u_barker_mf g_branch3.u_barker_mf g_branch2.u_early_late g_branch3.u_early_late u_config u_rx_control} \
]

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

puts [format "%-16s %14s %9s %9s %22s %s" region "size um" planned measured "planned units inside" result]
set misses {}
set worst_excess ""
foreach {name box planned prefixes} $regions {
  lassign $box x0 y0 x1 y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set cell_area 0.0
  set own_total 0
  set own_inside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set here [inside $x $y $box]
    if {$here} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set instance_name [string map [list "\\" "" "\[" "" "\]" ""] [$inst getName]]
    foreach prefix $prefixes {
      if {[string match "${prefix}*" $instance_name]} {
        incr own_total
        incr own_inside $here
        break
      }
    }
  }
  set density [expr {100.0 * $cell_area / $area}]
  set share [expr {$own_total ? 100.0 * $own_inside / $own_total : 0.0}]
  set excess [expr {$density - $planned}]
  if {$worst_excess eq "" || $excess > [lindex $worst_excess 1]} {
    set worst_excess [list $name $excess]
  }
  set result pass
  if {$own_total == 0 || $excess > $margin_pct} {
    set result fail
    lappend misses $name
  }
  puts [format "%-16s %6.0f x %5.0f %8d%% %8.1f%% %21.1f%% %s" $name \
    [expr {($x1 - $x0) / double($units_per_micron)}] [expr {($y1 - $y0) / double($units_per_micron)}] \
    $planned $density $share $result]
}

set figures [format "largest excess over the plan %+.1f points in %s (margin %.1f)" [lindex $worst_excess 1] [lindex $worst_excess 0] $margin_pct]
if {[llength $misses]} {
  puts "REGION FAIL: [join $misses {, }] above plan; $figures"
  exit 1
}
puts "REGION PASS: no region more than $margin_pct points above its planned density; $figures"
exit 0
