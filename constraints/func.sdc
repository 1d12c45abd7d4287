# clocks
create_clock -name core -period 7.2727 [get_ports core_clk]
create_clock -name ant0 -period 22.7273 [get_ports ant0_clk]
create_clock -name ant1 -period 22.7273 [get_ports ant1_clk]
create_clock -name ant2 -period 22.7273 [get_ports ant2_clk]
create_clock -name ant3 -period 22.7273 [get_ports ant3_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core]
set_clock_uncertainty -setup 0.6 [get_clocks {ant0 ant1 ant2 ant3}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# test mode off: root gates follow their enables, reset synchronizers and macros in use
set_case_analysis 0 [get_ports test_mode]
# scan shift off; the implementation flow sets SCAN_EN_FREE so that shift paths are timed and get hold repair
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes only between shift and capture, with the scan clock idle, and sign-off holds it in
  # both modes. left free in the flow only so that the chain inputs are timed, so its own fanout is not
  # timed at the core period, where its 12,000 loads would take all of the setup repair.
  set_false_path -from [get_ports scan_en]
}

# drive, load and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# configuration link and byte stream
set core [at_mean_arrival core]
set_input_delay {*}$core -max 2.9 [get_ports {mac_cfg_data* mac_cfg_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {mac_cfg_data* mac_cfg_valid}]
set_output_delay {*}$core -max 3.3 [get_ports {mac_rx_* mac_cfg_ready}]
set_output_delay {*}$core -min 0.0 [get_ports {mac_rx_* mac_cfg_ready}]

# test controls and core scan chains
set quarter [expr {7.2727 / 4}]
set_input_delay {*}$core -max $quarter [get_ports {scan_en test_mode core_scan_in*}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode core_scan_in*}]
set_output_delay {*}$core -max $quarter [get_ports core_scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports core_scan_out*]

# reset ports
# a reset port reaches only its reset synchronizer, whose 5 ns bound below counts from the pin
set_input_delay -clock core 0.0 [get_ports core_rst_n]
foreach lane {0 1 2 3} {
  set_input_delay -clock ant$lane 0.0 [get_ports ant${lane}_rst_n]
}

# radio lanes
# data is timed against the clock pin from both edges, since each radio forwards its clock with the data.
set quarter [expr {22.7273 / 4}]
foreach lane {0 1 2 3} {
  set data [get_ports ant${lane}_data*]
  set_input_delay -clock ant$lane -max 5.0 $data
  set_input_delay -clock ant$lane -min 1.0 $data
  set_input_delay -clock ant$lane -clock_fall -add_delay -max 5.0 $data
  set_input_delay -clock ant$lane -clock_fall -add_delay -min 1.0 $data

  set lane_clock [at_mean_arrival ant$lane]
  set_input_delay {*}$lane_clock -max $quarter [get_ports ant${lane}_scan_in]
  set_input_delay {*}$lane_clock -min 0.0 [get_ports ant${lane}_scan_in]
  set_output_delay {*}$lane_clock -max $quarter [get_ports ant${lane}_scan_out]
  set_output_delay {*}$lane_clock -min 0.0 [get_ports ant${lane}_scan_out]
}

# crossings
# every crossing ends on the first stage of a synchronizer (drx_sync) and every reset port on its reset
# synchronizer (drx_reset_sync).
# each gets a 5 ns bound without clock latency and no hold check, because the clocks are asynchronous.
# the second stage of each reset synchronizer takes the name of its release output in the netlist
set core_reset [get_cells {u_reset_sync.*_stage* u_reset_sync.released*}]
# core reset port to its synchronizer
set_max_delay 5.0 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset
# core reset port, asynchronous assertion
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset

foreach lane {0 1 2 3} {
  set to_lane [get_cells -filter "full_name !~ u_lane${lane}.u_reset_sync.*" u_lane${lane}.*.first_stage*]
  set to_core [get_cells u_ring${lane}.*.first_stage*]
  set lane_reset [get_cells "u_lane${lane}.u_reset_sync.*_stage* u_lane${lane}.u_reset_sync.released*"]

  # receive enable, caught-up level and read pointer into lane synchronizers
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core] -to $to_lane
  # core to lane synchronizers, asynchronous clocks
  set_false_path -hold -from [get_clocks core] -to $to_lane

  # write pointer, reset state and overrun flag into core synchronizers
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks ant$lane] -to $to_core
  # lane to core synchronizers, asynchronous clocks
  set_false_path -hold -from [get_clocks ant$lane] -to $to_core

  # lane reset port to its synchronizer
  set_max_delay 5.0 -ignore_clock_latency -from [get_ports ant${lane}_rst_n] -to $lane_reset
  # lane reset port, asynchronous assertion
  set_false_path -hold -from [get_ports ant${lane}_rst_n] -to $lane_reset
}
