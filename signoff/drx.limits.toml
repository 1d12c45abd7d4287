# Draba-DRX receiver, the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# about 33,000 instances planned
cells = 33000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# gray pointer buses and every other crossing or asynchronous input
max_delay_ns = 5.0

# functional mode
[[timing.clock]]
name = ["core"]
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["ant0", "ant1", "ant2", "ant3"]
modes = ["func"]
period_ns = 22.7273
uncertainty_ns = [0.05, 0.6]

# scan shift, 25 MHz on every clock port
[[timing.clock]]
name = ["core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["ant0", "ant1", "ant2", "ant3"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# radio lanes, double data rate from each edge of the forwarded clock
[[timing.port]]
name = ["ant*_data*"]
modes = ["func"]
input_ns = [1.0, 5.0]
both_edges = true
against = "pin"

# configuration link from the MAC
[[timing.port]]
name = ["mac_cfg_data*", "mac_cfg_valid"]
modes = ["func"]
input_ns = [0.0, 2.9]

# byte stream and configuration ready to the MAC
[[timing.port]]
name = ["mac_rx_*", "mac_cfg_ready"]
modes = ["func"]
output_ns = [0.0, 3.3]

# every other port and mode, scan shift among them: a quarter of the period for the tester
[[timing.port]]
name = ["*"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 20

# one combined chip every 12.5 core cycles, sustained
[[goal]]
figure = "bench_core_cycles_per_chip"
max = 12.5

# a symbol's last combined chip to its correction at all four rotators
[[goal]]
figure = "bench_max_loop_latency_cycles"
max = 20

# last chip at the latest antenna's pins to its byte at the MAC
[[goal]]
figure = "bench_max_rx_latency_ns"
max = 2000

# outline at RTL freeze: 2.60 mm2 of cells and macros in the routed frozen design at 53% utilization,
# a 3:2 core of about 2714 x 1809 um with its margins
[[goal]]
figure = "die_area_um2"
max = 5010000
