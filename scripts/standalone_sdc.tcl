set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# all three corners are loaded, because the port budgets name the register nearest the mean clock arrival at every corner
set corners {slow {stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
  typ {stdcell_typ_1p20V_25C RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C}
  fast {stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}}
define_corners {*}[dict keys $corners]
dict for {corner names} $corners {
  lassign $names cells macro
  read_liberty -corner $corner $kit/lib/sg13g2_$cells.lib
  read_liberty -corner $corner $sram/lib/$macro.lib
}
read_db $::env(DATABASE)
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(PARASITICS)/$corner.spef
}

# scan_en is held as sign-off holds it, never left free as in the flow
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp -digits 6 $::env(OUTPUT)
