# buffers sized to their loads from the start
# The flow's fanout repair splits a large net into trees of the smallest buffer (sg13g2_buf_1), ten deep
# on the synchronized core reset, and timing repair cannot recover them later. Early sizing gives each
# new buffer and gate a drive that matches its load.
set_opt_config -set_early_sizing_cap_ratio $::env(DRX_SIZING_RATIO) -set_early_buffer_sizing_cap_ratio $::env(DRX_SIZING_RATIO)
