include = "signoff/drx.limits.toml"
design = "design.json"
# a flat block of about 96,000 instances on a 2.6 x 1.7 mm die
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/drx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/drx/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/drx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# resets in scan shift: held inactive, and the reset synchronizers are bypassed in test mode
[[crossing]]
scheme = "static"
modes = ["shift"]
from = ["core_rst_n", "ant0_rst_n", "ant1_rst_n", "ant2_rst_n", "ant3_rst_n"]
reason = "the resets are held inactive during shift, so a bypassed reset synchronizer passes a constant"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ant0_rst_n", "ant1_rst_n", "ant2_rst_n", "ant3_rst_n"]
reason = "each domain's reset port is released through its own reset synchronizer"

# synthesis merges the top bit of each Gray register with the equal top bit of its binary count
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.wr_ptr_gray", "u_lane*.wr_ptr[8]"]
reason = "write pointer to core as a 9-bit Gray bus, one bit changes per written chip"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring*.rd_ptr_gray", "u_ring*.follower[8]"]
reason = "read pointer to the lane as a 9-bit Gray bus, one code per core cycle at most"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring*.caught_up", "u_rx_control.core_gate_enable"]
reason = "receive enable and caught-up level to the lane, single-bit levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.overrun", "u_lane*.lane_in_reset"]
reason = "overrun flag and lane reset state to core, single-bit levels"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["core_scan_in", "core_scan_out", "ant*_scan_in", "ant*_scan_out"]
stage = "layout"
reason = "scan flops replace every flop at the floorplan and the chains are stitched after global placement; the RTL drives the scan outputs low"
