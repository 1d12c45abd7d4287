# scan flops
# scan_replace runs before the power grid, because it fails on IHP once the grid is built
scan_replace

# scan enable to every flop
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
# the swap drops the replaced flops from every exception's -to list, which would widen each crossing bound and
# hold false path to the whole clock, so the stale exceptions are removed and the constraints read again
foreach start [list {*}[all_clocks] {*}[get_ports *_rst_n]] {
  unset_path_exceptions -from $start
}
read_sdc $::env(FUNC_SDC)
