set check_name REGION
source [file join [file dirname [file normalize [info script]]] corner_session.tcl]

# each region's density within the margin of its plan, and most of its planned units inside it
set margin_pct [limit REGION_MARGIN_PCT 3.0]
set share_pct [limit REGION_SHARE_PCT 80.0 min]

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
  gap [list $west_right [$core yMin] $east_left $column_top] 43 \
    {u_lane u_ring g_branch0.u_reader g_branch1.u_reader g_branch2.u_reader g_branch3.u_reader
     g_branch0.u_barker_mf g_branch3.u_barker_mf g_branch0.u_early_late g_branch3.u_early_late u_combiner} \
  band_above_gap [list $west_right $column_top $east_left [$core yMax]] 58 \
    {g_branch0.u_rotator g_branch1.u_rotator g_branch2.u_rotator g_branch3.u_rotator g_correlator u_max_search
     u_phase_loop u_barker_despreader u_plcp u_mac_out u_config u_rx_control} \
  band_above_west [list [$core xMin] $column_top $west_right [$core yMax]] 33 \
    {g_branch1.u_barker_mf g_branch1.u_early_late} \
  band_above_east [list $east_left $column_top [$core xMax] [$core yMax]] 35 \
    {g_branch2.u_barker_mf g_branch2.u_early_late} \
]

# the lanes' write and read-data flops belong in their channels, inside the macro columns
set columns [list [list [$core xMin] [$core yMin] $west_right $column_top] [list $east_left [$core yMin] [$core xMax] $column_top]]
set channel_units {u_lane u_ring}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

puts [format "%-16s %14s %9s %9s %22s %s" region "size um" planned measured "planned units inside" result]
set misses {}
set worst_excess ""
set worst_share ""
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
        set placed $here
        if {$prefix in $channel_units} {
          foreach column $columns {
            set placed [expr {$placed || [inside $x $y $column]}]
          }
        }
        incr own_inside $placed
        break
      }
    }
  }
  set density [expr {100.0 * $cell_area / $area}]
  set share [expr {$own_total ? 100.0 * $own_inside / $own_total : 0.0}]
  set excess [expr {$density - $planned}]
  if {$worst_excess eq "" || abs($excess) > abs([lindex $worst_excess 1])} {
    set worst_excess [list $name $excess]
  }
  if {$worst_share eq "" || $share < [lindex $worst_share 1]} {
    set worst_share [list $name $share]
  }
  set result pass
  if {$own_total == 0 || abs($excess) > $margin_pct || $share < $share_pct} {
    set result fail
    lappend misses $name
  }
  puts [format "%-16s %6.0f x %5.0f %8d%% %8.1f%% %21.1f%% %s" $name \
    [expr {($x1 - $x0) / double($units_per_micron)}] [expr {($y1 - $y0) / double($units_per_micron)}] \
    $planned $density $share $result]
}

set figures [format "largest density deviation %+.1f points in %s (margin %.1f), least share of planned units inside %.1f %% in %s (at least %.0f %%)" \
  [lindex $worst_excess 1] [lindex $worst_excess 0] $margin_pct [lindex $worst_share 1] [lindex $worst_share 0] $share_pct]
if {[llength $misses]} {
  puts "REGION FAIL: [join $misses {, }]; $figures"
  exit 1
}
puts "REGION PASS: $figures"
exit 0
