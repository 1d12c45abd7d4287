# root gates in the row next to their clock pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set ports [$clock getBTerms]
  if {[llength $ports] != 1} {
    utl::error FLW 932 "root gate [$inst getName] is not driven from a clock port"
  }
  set pin [[lindex $ports 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set cell_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {$core_left + round(($pin_x - $cell_width / 2 - $core_left) / $site_width) * $site_width}]
  if {$pin_y > ($core_bottom + $core_top) / 2} {
    set y [expr {$core_top - $row_height}]
  } else {
    set y $core_bottom
  }
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == round($y * $dbu)} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
