set check_name UTILIZATION
source [file join [file dirname [file normalize [info script]]] corner_session.tcl]

# window around the 53 % target, with room below it for the last repairs
set limit_pct [limit UTILIZATION_PCT 53.0]
set floor_pct [limit UTILIZATION_FLOOR_PCT 52.0 min]

require_database
read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# areas without fill and decap
set cells 0.0
set cell_count 0
set macros 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
    incr macro_count
  } else {
    set cells [expr {$cells + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
if {$core_area <= 0.0 || $cell_count == 0} {
  fail_early "the database holds no placed design"
}
if {$macro_count != 8} {
  fail_early "$macro_count macros found, 8 expected"
}

set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
set free_share [expr {100.0 * $cells / ($core_area - $macros)}]
puts [format "core %.2f x %.2f um, %.0f um2" [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}] $core_area]
puts [format "standard cells %d, %.0f um2 (fill and decap left out)" $cell_count $cells]
puts [format "macros %d, %.0f um2" $macro_count $macros]
puts [format "standard cells over the core outside the macros %.1f %%" $free_share]
set figures [format "cells and macros %.2f %% of the core (window %.1f to %.1f %%)" $utilization $floor_pct $limit_pct]
if {$utilization > $limit_pct || $utilization < $floor_pct} {
  puts "UTILIZATION FAIL: $figures"
  exit 1
}
puts "UTILIZATION PASS: $figures"
exit 0
