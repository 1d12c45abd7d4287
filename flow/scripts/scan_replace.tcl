# scan flops
# every flop becomes its scan twin before the power grid exists, because scan_replace fails on IHP once the grid is built.
scan_replace

# scan enable to every flop
# the chains themselves are stitched by location after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
    incr replaced
  }
}
utl::info FLW 910 "$replaced scan flops on scan_en"

# fanout trees sized by gain
# without this the fanout repair after placement builds large nets from chains of sg13g2_buf_1.
repair_design -pre_placement -verbose
