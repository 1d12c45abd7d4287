# parasitics of the final database at one corner
# The kit's OpenRCX rules (the flow's RCX_RULES) are nominal only. Typical is extracted with them as they are.
# Slow and fast scale every ground and coupling capacitance by 1.12 and 0.88 after extraction, which is how
# sign-off makes its maximum and minimum RC from the same rules, and keep the extracted resistance.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(CORNER)]
read_db $::env(DATABASE)

# vias take their resistance from the technology LEF's via definitions, which set_layer_rc leaves alone
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $::env(SPEF)
