# macro columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    continue
  }
  if {![regexp {ring(\d)\..*(ram01|ram23)} [$inst getName] -> lane role]} {
    utl::error FLW 930 "macro [$inst getName] belongs to no lane"
  }
  dict set macros $lane $role $inst
  set master [$inst getMaster]
}
foreach lane {0 1 2 3} {
  foreach role {ram01 ram23} {
    if {![dict exists $macros $lane $role]} {
      utl::error FLW 931 "no $role macro found for lane $lane"
    }
  }
}
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

set channel 80.0
set lane_gap 20.0
set ram23_offset [expr {ceil(($height + $channel) / $row_height) * $row_height}]
set lane_pitch [expr {ceil(($ram23_offset + $height + $lane_gap) / $row_height) * $row_height}]

set columns [dict create 0 $core_left 1 $core_left 2 [expr {$core_right - $width}] 3 [expr {$core_right - $width}]]
set levels [dict create 0 0 1 1 2 1 3 0]
foreach lane {0 1 2 3} {
  set x [dict get $columns $lane]
  set y [expr {$core_bottom + [dict get $levels $lane] * $lane_pitch}]
  place_macro -macro_name [[dict get $macros $lane ram01] getName] -location [list $x $y] -orientation MX -exact
  place_macro -macro_name [[dict get $macros $lane ram23] getName] -location [list $x [expr {$y + $ram23_offset}]] -orientation R0 -exact
}

# keep-outs
# the space between the two lanes of a column is blocked whole, since cells there could reach only one side
set halo 5.0
proc blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], round($x1 * $dbu))}] [expr {max([$core yMin], round($y1 * $dbu))}] \
    [expr {min([$core xMax], round($x2 * $dbu))}] [expr {min([$core yMax], round($y2 * $dbu))}]
}
dict for {lane roles} $macros {
  dict for {role inst} $roles {
    set box [$inst getBBox]
    blockage [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
      [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]
  }
}
foreach lane {0 3} {
  set x [dict get $columns $lane]
  blockage $x [expr {$core_bottom + $ram23_offset + $height}] [expr {$x + $width}] [expr {$core_bottom + $lane_pitch}]
}
