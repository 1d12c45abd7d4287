set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(DATABASE)
read_sdc $::env(MODE_SDC)
source $kit/setRC.tcl
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max
report_tns

# same cells barred as in the flow
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_slgcp_1 */sg13g2_sighold */sg13g2_dfrbp_2}]
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 0
estimate_parasitics -placement

puts "after repair"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout slew} -digits 2
write_db $::env(OUTPUT)
