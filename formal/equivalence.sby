[tasks]
restart_width
valid_after_restart
gain_strobe_once
search_clear_reset
phase_loop_restart
rotator_strobe_wait
early_late_chips
read_pointer_clear
combiner_lag_wait
symbol_first_hold
chip_spacing
barker_decision_timing
rotator_sign_hold

[options]
mode prove
gain_strobe_once: depth 3
rotator_strobe_wait: depth 4
early_late_chips: depth 4
combiner_lag_wait: depth 3
symbol_first_hold: depth 3
rotator_sign_hold: depth 4

[engines]
restart_width: abc pdr
valid_after_restart: abc pdr
search_clear_reset: abc pdr
phase_loop_restart: abc pdr
gain_strobe_once: smtbmc yices
rotator_strobe_wait: smtbmc yices
early_late_chips: smtbmc yices
read_pointer_clear: abc pdr
combiner_lag_wait: smtbmc yices
symbol_first_hold: smtbmc yices
chip_spacing: abc pdr
barker_decision_timing: abc pdr
rotator_sign_hold: smtbmc yices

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
combiner_lag_wait: read_slang --ignore-assertions --top drx_combiner --top drx_combiner_mutant drx_combiner.sv drx_combiner_mutant.sv
symbol_first_hold: read_slang --ignore-assertions --top drx_barker_mf --top drx_barker_mf_mutant drx_barker_mf.sv drx_barker_mf_mutant.sv
chip_spacing: read_slang --ignore-assertions --top drx_combiner drx_combiner.sv
barker_decision_timing: read_slang --ignore-assertions --top drx_barker_despreader --top drx_phase_loop drx_barker_despreader.sv drx_phase_loop.sv
rotator_sign_hold: read_slang --ignore-assertions --top drx_rotator --top drx_rotator_sign_mutant drx_rotator.sv drx_rotator_sign_mutant.sv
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
combiner_lag_wait: expose -dff drx_combiner/w:* drx_combiner/w:best_lag %d drx_combiner_mutant/w:* drx_combiner_mutant/w:best_lag %d
symbol_first_hold: expose -dff drx_barker_mf drx_barker_mf_mutant
rotator_sign_hold: expose -dff drx_rotator/w:* drx_rotator/w:last_positive %d drx_rotator_sign_mutant/w:* drx_rotator_sign_mutant/w:last_positive %d

phase_loop_restart: miter -equiv -flatten drx_phase_loop drx_phase_loop_mutant phase_loop_miter
rotator_strobe_wait: miter -equiv -flatten -make_outputs drx_rotator drx_rotator_mutant rotator_miter
early_late_chips: miter -equiv -flatten -make_outputs drx_early_late drx_early_late_mutant early_late_miter
combiner_lag_wait: miter -equiv -flatten -make_outputs drx_combiner drx_combiner_mutant combiner_miter
symbol_first_hold: miter -equiv -flatten -make_outputs drx_barker_mf drx_barker_mf_mutant barker_mf_miter
rotator_sign_hold: miter -equiv -flatten -make_outputs drx_rotator drx_rotator_sign_mutant rotator_sign_miter

# best_lag and last_positive are left out of the trigger and compared in the tasks, because the copies
# differ in them where no output reads them
combiner_lag_wait: cd combiner_miter
combiner_lag_wait: rename gold.best_lag gold_best_lag
combiner_lag_wait: rename gate.best_lag gate_best_lag
combiner_lag_wait: expose w:gold_best_lag w:gate_best_lag
combiner_lag_wait: cd ..
rotator_sign_hold: cd rotator_sign_miter
rotator_sign_hold: rename gold.last_positive gold_last_positive
rotator_sign_hold: rename gate.last_positive gate_last_positive
rotator_sign_hold: expose w:gold_last_positive w:gate_last_positive
rotator_sign_hold: cd ..

restart_width: read_verilog -formal -sv restart_width.sv
valid_after_restart: read_verilog -formal -sv valid_after_restart.sv
gain_strobe_once: read_verilog -formal -sv gain_strobe_once.sv
search_clear_reset: read_verilog -formal -sv search_clear_reset.sv
phase_loop_restart: read_verilog -formal -sv phase_loop_restart.sv
rotator_strobe_wait: read_verilog -formal -sv rotator_strobe_wait.sv
early_late_chips: read_verilog -formal -sv early_late_chips.sv
read_pointer_clear: read_verilog -formal -sv read_pointer_clear.sv
combiner_lag_wait: read_verilog -formal -sv combiner_lag_wait.sv
symbol_first_hold: read_verilog -formal -sv symbol_first_hold.sv
chip_spacing: read_verilog -formal -sv chip_spacing.sv
barker_decision_timing: read_verilog -formal -sv barker_decision_timing.sv
rotator_sign_hold: read_verilog -formal -sv rotator_sign_hold.sv
restart_width: hierarchy -top restart_width
valid_after_restart: hierarchy -top valid_after_restart
gain_strobe_once: hierarchy -top gain_strobe_once
search_clear_reset: hierarchy -top search_clear_reset
phase_loop_restart: hierarchy -top phase_loop_restart
rotator_strobe_wait: hierarchy -top rotator_strobe_wait
early_late_chips: hierarchy -top early_late_chips
read_pointer_clear: hierarchy -top read_pointer_clear
combiner_lag_wait: hierarchy -top combiner_lag_wait
symbol_first_hold: hierarchy -top symbol_first_hold
chip_spacing: hierarchy -top chip_spacing
barker_decision_timing: hierarchy -top barker_decision_timing
rotator_sign_hold: hierarchy -top rotator_sign_hold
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
combiner_lag_wait: combiner_lag_wait.sv
combiner_lag_wait: drx_combiner.sv
combiner_lag_wait: drx_combiner_mutant.sv
symbol_first_hold: symbol_first_hold.sv
symbol_first_hold: drx_barker_mf.sv
symbol_first_hold: drx_barker_mf_mutant.sv
chip_spacing: chip_spacing.sv
chip_spacing: drx_combiner.sv
barker_decision_timing: barker_decision_timing.sv
barker_decision_timing: drx_barker_despreader.sv
barker_decision_timing: drx_phase_loop.sv
rotator_sign_hold: rotator_sign_hold.sv
rotator_sign_hold: drx_rotator.sv
rotator_sign_hold: drx_rotator_sign_mutant.sv
