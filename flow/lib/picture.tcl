source [file join [file dirname [info script]] .. phmm_engine setup.tcl]

set stage [setting PICTURE_STAGE 6_place]
read_lefs
read_def [stage_file $stage def]

save_image -resolution [setting PICTURE_RESOLUTION 0.1] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $build_dir ${design}_$stage.png]
