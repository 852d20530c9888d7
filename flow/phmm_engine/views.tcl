source [file join [file dirname [info script]] setup_closing.tcl]

set final_stage [setting VIEWS_STAGE 10_final]
set views_dir [setting VIEWS_DIR $project_dir/build/views]
file mkdir $views_dir

# constraints of both modes as the timer holds them after the tree, from a
# session loaded as the final stage's, so that each port budget keeps its
# reference register. The driving cell's library name is taken out, because
# the file would not read at the other corner with it.
proc write_mode_sdc {mode file} {
  write_sdc -mode $mode $file.new
  set channel [open $file.new]
  set text [read $channel]
  close $channel
  regsub -all -line {\s-library\s+\S+} $text {} text
  if {[regexp -line {^.*(?:^|[;\{\[])\s*source\s.*$} $text line]} {
    flow_error "$mode constraints source a file: $line"
  }
  if {[regexp {(?:^|[\s\{"'\[])(/[^\s\}"'\]]+)} $text -> path]} {
    flow_error "$mode constraints hold the absolute path $path"
  }
  set channel [open $file.new w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $file.new $file
}

if {[setting VIEW_KIND timing] eq "constraints"} {
  load_closing_stage $final_stage 1 [file join $build_dir $design.[lindex $corners 0].spef]
  foreach mode {func shift} {
    write_mode_sdc $mode [file join $views_dir $design.$mode.sdc]
  }
  exit 0
}

# a chip top's timer times the inputs of a gate that carry one signal one by
# one, as sign-off does, so the timing models are written that way whatever the
# layout's own setting (setup.tcl): with the layout's timing of releases 1.0 to
# 1.4, the model of s_axis_tdata[0] was 9.8 ps pessimistic at SS (view check)
set inputs_one_by_one 1

# with both corners loaded the fast view takes figures of the slow corner (its
# minimum period on R2's database), so a session loads one corner.
# VIEW_LOADED_CORNERS loads more only for the view check's self-test.
set corner [setting VIEW_CORNER slow]
set loaded_corners [setting VIEW_LOADED_CORNERS $corner]
read_corner_libraries $loaded_corners
read_db [stage_file $final_stage odb]
set ::clock_tree_built 1
read_constraints
if {[llength $loaded_corners] > 1} {
  foreach loaded $loaded_corners {
    read_spef -corner $loaded [file join $build_dir $design.$loaded.spef]
  }
  set model_corner [list -corner $corner]
} else {
  read_spef [file join $build_dir $design.$corner.spef]
  set model_corner {}
}

write_timing_model {*}$model_corner -library_name ${design}_$corner -cell_name $design [file join $views_dir $design.$corner.lib]
if {$corner eq [lindex $corners 0] && [llength $loaded_corners] == 1} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]
}
