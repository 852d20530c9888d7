source [file join [file dirname [info script]] setup.tcl]

load_stage 3_pdn

# a first placement, for stitching the scan chains by location
global_placement -density $place_density -skip_io
save_stage 4_global_place
