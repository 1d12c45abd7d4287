# clocks, 25 MHz on every clock port for the tester
create_clock -name core -period 40.0 [get_ports core_clk]
create_clock -name ant0 -period 40.0 [get_ports ant0_clk]
create_clock -name ant1 -period 40.0 [get_ports ant1_clk]
create_clock -name ant2 -period 40.0 [get_ports ant2_clk]
create_clock -name ant3 -period 40.0 [get_ports ant3_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core]
set_clock_uncertainty -setup 0.6 [get_clocks {ant0 ant1 ant2 ant3}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift mode
# test mode on: root gates open, reset synchronizers bypassed, macros disabled
set_case_analysis 1 [get_ports test_mode]
# scan enable on: every flop takes its chain input
set_case_analysis 1 [get_ports scan_en]
# resets held inactive, so that shifting never pulses a reset
set_case_analysis 1 [get_ports {core_rst_n ant0_rst_n ant1_rst_n ant2_rst_n ant3_rst_n}]

# drive, load and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# every port a quarter of the period on its own clock
set quarter [expr {40.0 / 4}]
set core [at_mean_arrival core]
set core_inputs [get_ports {mac_cfg_data* mac_cfg_valid core_rst_n scan_en test_mode core_scan_in*}]
set_input_delay {*}$core -max $quarter $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $quarter [get_ports {mac_rx_* mac_cfg_ready core_scan_out*}]
set_output_delay {*}$core -min 0.0 [get_ports {mac_rx_* mac_cfg_ready core_scan_out*}]

foreach lane {0 1 2 3} {
  set lane_clock [at_mean_arrival ant$lane]
  set data [get_ports ant${lane}_data*]
  set_input_delay {*}$lane_clock -max $quarter $data
  set_input_delay {*}$lane_clock -min 0.0 $data
  set_input_delay {*}$lane_clock -clock_fall -add_delay -max $quarter $data
  set_input_delay {*}$lane_clock -clock_fall -add_delay -min 0.0 $data

  set_input_delay {*}$lane_clock -max $quarter [get_ports "ant${lane}_rst_n ant${lane}_scan_in"]
  set_input_delay {*}$lane_clock -min 0.0 [get_ports "ant${lane}_rst_n ant${lane}_scan_in"]
  set_output_delay {*}$lane_clock -max $quarter [get_ports ant${lane}_scan_out]
  set_output_delay {*}$lane_clock -min 0.0 [get_ports ant${lane}_scan_out]
}

# crossings
# every crossing ends on the first stage of a synchronizer (drx_sync). the resets are held in this mode.
# each gets a 5 ns bound without clock latency and no hold check, because the clocks are asynchronous.
foreach lane {0 1 2 3} {
  set to_lane [get_cells -filter "full_name !~ u_lane${lane}.u_reset_sync.*" u_lane${lane}.*.first_stage*]
  set to_core [get_cells u_ring${lane}.*.first_stage*]

  # receive enable, caught-up level and read pointer into lane synchronizers
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core] -to $to_lane
  # core to lane synchronizers, asynchronous clocks
  set_false_path -hold -from [get_clocks core] -to $to_lane

  # write pointer, reset state and overrun flag into core synchronizers
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks ant$lane] -to $to_core
  # lane to core synchronizers, asynchronous clocks
  set_false_path -hold -from [get_clocks ant$lane] -to $to_core
}
