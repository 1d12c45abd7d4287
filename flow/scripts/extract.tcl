set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $::env(CORNER)]
read_db $::env(DATABASE)

# the kit's rules are nominal only, so slow and fast scale the capacitances by 1.12 and 0.88 as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $::env(SPEF)
