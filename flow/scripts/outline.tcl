set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  # synthesis buffers are removed in this stage
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_(dfrbpq?_)} $name {sg13g2_s\1}]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set planned [expr {$cell_area * (1.0 + $::env(GROWTH_ALLOWANCE) / 100.0) + $macro_area}]
set core_area [expr {$planned / ($::env(UTILIZATION_TARGET) / 100.0)}]

# core margins on the site and row grid
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

# die height h from (1.5 h - 2 margin_x) (h - 2 margin_y) = core area
set b [expr {3.0 * $margin_y + 2.0 * $margin_x}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 6.0 * $c)) / 3.0}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set core_width [expr {round((1.5 * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# rows off while the die exceeds the area goal
while {$die_width * $die_height > $::env(DIE_AREA_GOAL)} {
  set core_height [expr {$core_height - $row_height}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set core_width [expr {floor((1.5 * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $margin_x}]
}

# two macro columns and the lane pins between them must fit
set macro_width 0.0
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
      set macro_width [expr {[$master getWidth] / double($dbu)}]
    }
  }
}
if {$core_width < 2 * $macro_width + 200.0} {
  utl::error FLW 901 "core width $core_width um leaves no room between the macro columns"
}

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 902 [format "cells %.0f um2 as scan flops, macros %.0f um2, planned %.0f um2" $cell_area $macro_area $planned]
utl::info FLW 903 "die $::env(DIE_AREA), core $::env(CORE_AREA)"
