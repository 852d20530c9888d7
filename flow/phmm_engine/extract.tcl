source [file join [file dirname [info script]] setup_closing.tcl]

# the router's own extraction read 5 to 9% more capacitance than the open
# extractor on the same routes, so every routed stage is extracted here, with
# the rules and cut resistances that sign-off uses (run C1 in runs/)
set stage [setting EXTRACT_STAGE 8_route]
read_lefs
read_def [stage_file $stage def]

apply_cut_resistance

# asap7 has one set of extraction rules, so one file serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_file $stage spef.new]
file rename -force [stage_file $stage spef.new] [stage_file $stage spef]
