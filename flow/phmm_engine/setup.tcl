set design phmm_engine
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_dir [file dirname $flow_dir]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# inputs and results
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set netlist_file [setting SYNTH_NETLIST $project_dir/build/synth/phmm_engine.v]
set sdc_file [setting FUNC_SDC $project_dir/constraints/phmm_engine.func.sdc]
set build_dir [setting LAYOUT_DIR $project_dir/build/layout]
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir

set_thread_count [setting LAYOUT_THREADS 8]

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [glob $platform_dir/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_128x64}
set liberty_files {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}

# repair stays in LVT, because SLVT is budgeted to the delete loop alone
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* *_ASAP7_75t_R *_ASAP7_75t_SL}

# floorplan
set site asap7sc7p5t
set target_utilization 0.54
set utilization_tolerance 0.01
set array_density_margin 0.06
# a derivative may hold its utilization to at least the target instead, and
# its densities by region to limits (the floorplan check, checks/check_floorplan.py):
# the array's synthesized cells times array_growth at the floorplan, and the
# cells of each region of the rows on a placed DEF times its growth to the
# routed layout (a routed DEF as it is). The growths are release 1.4's,
# measured on its rebuild at run R10's commit (runs/x1_compact_trials.rst):
# the array 4,931 to 5,597 um2 from synthesis to routing and 1.03 from
# placement to routing. Outside the array release 1.4 grew by 1.02 to 1.12
# from placement to routing, by hold buffers added alike to light and dense
# regions (its densest, beside the cost table, grew least), so those regions
# are held as read on the placed DEF, and again on the routed one. Regions
# of rows under region_least_area (um2), slivers between halos, are listed
# only.
set utilization_at_least 0
set array_density_limit {}
set array_growth 1.135
set region_density_limit {}
set array_placed_growth 1.03
set region_placed_growth 1.0
set region_least_area 100
# a table of place_pin commands whose order along each edge the pins keep
set pin_order_reference flow/phmm_engine/pins_release_1_0.tcl
set aspect_ratio 1.6
set aspect_tolerance 0.001
set core_margin_y 0.27

# outline frozen with the rtl: exactly 1.6:1, 53.3% of its first synthesis
# (6,230.3 um2 of cells and 8,086.0 um2 of macros). In the kit's units it is
# 3,840 sites of 0.054 um by 480 row pitches of 0.27 um, of which 478 hold
# rows, one pitch being left at the south and north edges (core_margin_y);
# the 480 by 60 of earlier notes counted the outline grid's 0.432 and 2.16 um
# steps, not sites and rows
set frozen_outline {207.36 129.6}

# outline and macro corners on whole sites and M5 tracks (0.432 um) and on
# whole rows and M4 tracks (2.16 um); the macros' M4 pins then sit on tracks
# at any multiple of the M4 pitch. The height is taken on the row grid and the
# width is 1.6 times it, which lands on the site grid for every whole number
# of rows (1.6 x 2.16 = 8 x 0.432), so the aspect ratio is exact and the
# utilization follows.
set outline_x_step 0.432
set outline_y_step 2.16
set macro_x_step 0.432
set macro_y_step 0.048
set macro_halo 2.0
set channel_width 20.0
set interface_width 10.0
set turn_min_width 6.0
set mouth_depth 6.0
set south_band_margin 2.0
# the array may share the channels of these macro pairs (bank_1, bank_0,
# input) above array_channel_floor (um); the released arrangement shares none
set array_channels {}
set array_channel_floor 0.0
# units that take PE N-1's results in the same cycle and join its group, whose
# share of the array then follows the cells of each group; none in the
# released arrangement, where every PE has an equal share
set array_end_units {}
# where the array shares channels, rows left outside the fences between its
# upper and lower rows for the clock tree's buffers
set array_street_rows 0

# the pin rd_out[0] lies 0.048 um above a macro's lower edge, where the router
# can't reach it beside the obstruction of an abutted macro, so stacked macros
# stand apart
set macro_stack_gap 0.96

# macros by role: master, name pattern and count, in name order
set macro_roles {
  read_buffer {fakeram_256x64  *read_buffer* 2}
  cost_table  {fakeram_256x64  *cost*        1}
  haplotype   {fakeram7_128x64 *hap*         1}
  boundary    {fakeram_256x128 *bound*       4}
}

# macro pairs from the east edge westward, each a channel between a mirrored
# western column and an upright eastern one, stacked from the south edge;
# a column lists its macros as role and index in name order
set macro_pairs {
  bank_1 {{boundary 2}} {{boundary 3}}
  bank_0 {{boundary 0}} {{boundary 1}}
  input  {{read_buffer 0} {read_buffer 1}} {{haplotype 0} {cost_table 0}}
}
# pairs that keep a place of their own: the x of the eastern column, and the
# name of the channel that the rows between the pair and the pair to its
# east then form; none in releases 1.0 to 1.5
set pinned_pairs {}
# pairs whose channel is wider than channel_width (um)
set pair_channel_widths {}
# a fence below array_channel_floor in the named channel for the instances
# that match wrapper_units; none in releases 1.0 to 1.5
set wrapper_channel {}
set wrapper_units {}

# processing elements, by their registers' names
set pe_name_pattern {u_pe_array\.gen_pe\\?\[([0-9]+)\\?\]\.}

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_ports {s_axis_* m_score_* s_axil_*}
set south_ports {scan_*}
set corner_ports {clk rst_n axil_clk_phase}
set corner_pin_span 12.0

# the pins come from a table of place_pin commands, release 1.0's as its first layout placed them, so
# that every later layout of the engine keeps the chip top's pins
set pin_placement $flow_dir/phmm_engine/pins_release_1_0.tcl

# routing; M1 is left to the cells' own pins, and M8 and M9 to the power mesh
set signal_layers M2-M7
set clock_layers M4-M7

# power
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set power_net VDD
set ground_net VSS

# placement
set place_density 0.62
set repair_setup_margin 0

# spare cells, none unless a grade asks for them
set spare_kit {}
set spare_flop {}
set spare_flop_every 2
set spare_tie TIELOx1_ASAP7_75t_L
set spare_pitch 16.2
set spare_units {}
set spare_macro_clearance 1.0
# a kit amid each PE that the grid's points leave without one
set spare_fill_pes 0

# scan
set scan_chain_count 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_buffer_cell BUFx2_ASAP7_75t_L
set synchronizer_pattern {*reset_sync*}
set scan_enable_max_fanout 64

# the timer: the layout's timer can time the inputs of a gate that carry one
# signal (one net on two pins) as switching together and add a delay for it,
# which sign-off's timer does not (tools/README.rst). 1 has every session of
# the layout that reads libraries time them one by one, as sign-off does,
# through the layout tool's hook that TIMER_HOOK names; 0 leaves the timer as
# releases 1.0 to 1.3 are built with it (releases 1.4 to 1.6 set 1)
set inputs_one_by_one 0

# a grade of the block may change these settings in a file of its own
set settings_file [setting LAYOUT_SETTINGS ""]
if {$settings_file ne ""} {
  source $settings_file
}

# the macros' views after the cells', once a grade's settings have named them
foreach master $macro_masters {
  lappend liberty_files $platform_dir/lib/NLDM/$master.lib
}

foreach library {design checks scan} {
  source $flow_dir/lib/$library.tcl
}
