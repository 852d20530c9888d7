source [file join [file dirname [info script]] setup_closing.tcl]

# with both corners loaded the fast view would take the slow clock-to-output
# and hide hold misses at the level above, so a session loads one corner
set corner [setting VIEW_CORNER slow]
set views_dir [setting VIEWS_DIR $project_dir/build/views]
file mkdir $views_dir
read_corner_libraries $corner
read_db [stage_file 9_final odb]
set ::clock_tree_built 1
read_constraints
read_spef [file join $build_dir $design.$corner.spef]

write_timing_model -library_name ${design}_$corner -cell_name $design [file join $views_dir $design.$corner.lib]
if {$corner eq [lindex $corners 0]} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]
}
