source [file join [file dirname [info script]] .. phmm_engine setup.tcl]

set stage [setting PICTURE_STAGE 6_place]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def [stage_file $stage def]

save_image -resolution [setting PICTURE_RESOLUTION 0.1] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $build_dir ${design}_$stage.png]
