[tasks]
restart_width
valid_after_restart
gain_strobe_once
search_clear_reset
phase_loop_restart
rotator_strobe_wait
early_late_chips
read_pointer_clear

[options]
mode prove
gain_strobe_once: depth 3
rotator_strobe_wait: depth 4
early_late_chips: depth 4

[engines]
restart_width: abc pdr
valid_after_restart: abc pdr
search_clear_reset: abc pdr
phase_loop_restart: abc pdr
gain_strobe_once: smtbmc yices
rotator_strobe_wait: smtbmc yices
early_late_chips: smtbmc yices
read_pointer_clear: abc pdr

[script]
restart_width: read_slang --ignore-assertions --top drx_rx_control drx_rx_control.sv
valid_after_restart: read_slang --ignore-assertions --top drx_barker_despreader --top drx_max_search drx_barker_despreader.sv drx_max_search.sv
gain_strobe_once: read_slang --ignore-assertions --top drx_combiner drx_combiner.sv
search_clear_reset: read_slang --ignore-assertions --top drx_branch_reader drx_branch_reader.sv
phase_loop_restart: read_slang --ignore-assertions --top drx_phase_loop --top drx_phase_loop_mutant drx_phase_loop.sv drx_phase_loop_mutant.sv
rotator_strobe_wait: read_slang --ignore-assertions --top drx_rotator --top drx_rotator_mutant drx_rotator.sv drx_rotator_mutant.sv
early_late_chips: read_slang --ignore-assertions --top drx_early_late --top drx_early_late_mutant drx_early_late.sv drx_early_late_mutant.sv
read_pointer_clear: read_verilog -sv -lib drx_sram_2p.sv
read_pointer_clear: read_slang --ignore-assertions --top drx_ring drx_ring.sv drx_sync.sv
proc
memory_map
# an undefined value, such as a constant read out of its range, reads as zero in both copies alike
setundef -zero

# the mutant's chip count keeps clocking through the reset, as a flop whose reset load is held off
early_late_chips: cd drx_early_late_mutant
early_late_chips: connect -port $driver$chips ALOAD 1'1
early_late_chips: cd ..

# the macros hold no state that the pointer crossing depends on, and their read data becomes free
read_pointer_clear: delete drx_ring/u_ram01 drx_ring/u_ram23

# register outputs become ports, so that the induction sees every register of both copies
gain_strobe_once: expose -dff drx_combiner
rotator_strobe_wait: expose -dff drx_rotator drx_rotator_mutant
early_late_chips: expose -dff drx_early_late drx_early_late_mutant

phase_loop_restart: miter -equiv -flatten drx_phase_loop drx_phase_loop_mutant phase_loop_miter
rotator_strobe_wait: miter -equiv -flatten -make_outputs drx_rotator drx_rotator_mutant rotator_miter
early_late_chips: miter -equiv -flatten -make_outputs drx_early_late drx_early_late_mutant early_late_miter

restart_width: read_verilog -formal -sv restart_width.sv
valid_after_restart: read_verilog -formal -sv valid_after_restart.sv
gain_strobe_once: read_verilog -formal -sv gain_strobe_once.sv
search_clear_reset: read_verilog -formal -sv search_clear_reset.sv
phase_loop_restart: read_verilog -formal -sv phase_loop_restart.sv
rotator_strobe_wait: read_verilog -formal -sv rotator_strobe_wait.sv
early_late_chips: read_verilog -formal -sv early_late_chips.sv
read_pointer_clear: read_verilog -formal -sv read_pointer_clear.sv
restart_width: hierarchy -top restart_width
valid_after_restart: hierarchy -top valid_after_restart
gain_strobe_once: hierarchy -top gain_strobe_once
search_clear_reset: hierarchy -top search_clear_reset
phase_loop_restart: hierarchy -top phase_loop_restart
rotator_strobe_wait: hierarchy -top rotator_strobe_wait
early_late_chips: hierarchy -top early_late_chips
read_pointer_clear: hierarchy -top read_pointer_clear
proc
flatten
setundef -undriven -anyseq

[files]
restart_width: restart_width.sv
restart_width: drx_rx_control.sv
valid_after_restart: valid_after_restart.sv
valid_after_restart: drx_barker_despreader.sv
valid_after_restart: drx_max_search.sv
gain_strobe_once: gain_strobe_once.sv
gain_strobe_once: drx_combiner.sv
search_clear_reset: search_clear_reset.sv
search_clear_reset: drx_branch_reader.sv
phase_loop_restart: phase_loop_restart.sv
phase_loop_restart: drx_phase_loop.sv
phase_loop_restart: drx_phase_loop_mutant.sv
rotator_strobe_wait: rotator_strobe_wait.sv
rotator_strobe_wait: drx_rotator.sv
rotator_strobe_wait: drx_rotator_mutant.sv
early_late_chips: early_late_chips.sv
early_late_chips: drx_early_late.sv
early_late_chips: drx_early_late_mutant.sv
read_pointer_clear: read_pointer_clear.sv
read_pointer_clear: drx_ring.sv
read_pointer_clear: drx_sync.sv
read_pointer_clear: drx_sram_2p.sv
