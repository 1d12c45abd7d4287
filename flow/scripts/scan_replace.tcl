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

# crossing exceptions again
# the swap drops the replaced flops from every exception's -to list, which turned each 5 ns crossing bound
# into a bound on every path of its clock and each hold false path into one for the whole clock. the
# stale exceptions are removed and the constraints read again.
foreach start [list {*}[all_clocks] {*}[get_ports *_rst_n]] {
  unset_path_exceptions -from $start
}
read_sdc $::env(FUNC_SDC)
