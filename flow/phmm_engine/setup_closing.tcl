source [file join [file dirname [info script]] setup.tcl]

# setup is closed at the slow corner, hold at both
set corners {slow fast}
set corner_tags {slow SS fast FF}
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

set shift_sdc_file [setting SHIFT_SDC $project_dir/constraints/phmm_engine.shift.sdc]

# the platform gives the mesh layers no resistance
set mesh_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# cut resistance in ohms, as the platform gives it for estimates, with V9,
# which it leaves out, taken as V8
set via_cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# clock tree
set clock_port clk
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
# a layout may build its tree from a list of buffers, and give its root and
# the buffers that drive the registers' clusters cells of their own; empty
# settings take clock_buffer for the tree and the root, and let the tree pick
# the cluster drivers from its list
set clock_buffer_list {}
set clock_root_buffer {}
set clock_leaf_buffer {}
# a slew limit (ps, at the libraries the tree is built with) on the registers'
# clock pins, which the tree aims under; empty leaves it to the libraries
set clock_max_sink_slew {}
# after the tree, a cluster buffer whose clock pins see more slew than
# clock_leaf_slew_limit (ps, at the slow corner on the placement's parasitics)
# takes the next size of clock_leaf_sizes, until none does or none is left;
# empty leaves the tree as built
set clock_leaf_slew_limit {}
set clock_leaf_sizes {}
set clock_max_skew 30
set clock_cluster_size 16
set clock_cluster_diameter 25
set sram_clock_pin clk

# the tree may size the clock gates, but only among the rvt cells, whose
# simulation models the kit ships
set clock_gate_cells {ICG*_ASAP7_75t_R}
set clock_gate_barred {ICG*_ASAP7_75t_L}

# repair after the tree
set setup_margin 10
set hold_margin 10

# recovery of power and area after the repair, on this percentage of the paths
# with slack, keeping power_recovery_margin (ps) of setup slack; 0 recovers
# nothing
set power_recovery_pct 0
set power_recovery_margin 10

# routing
set global_route_adjustment 0.25
set route_signal_layers M2-M7

# the detailed router reaches the cells' M1 pins from M2 only. Its own M1
# patches over a pin broke the kit's rule that a V0 is exactly as wide as
# the M1 across it (V0.M1.AUX.3, run R3), which its own check can't see.
set route_bottom_layer M2
set route_top_layer M7

# the rows are filled before detailed routing, since decaps placed after it
# would break spacing to the wires. Each threshold flavour has its own fillers.
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# an end that the eco's repair leaves short of hold gets up to
# eco_pin_buffer_depth buffers in front of its pin
set eco_pin_buffer_depth 3

# the routed stage counts an end as short of hold below this slack (ps)
set eco_hold_floor 0
set eco_hold_buffer BUFx2_ASAP7_75t_L

# beside the srams the router can fail to reach a pin with its neighbours'
# wires in place, so the wires within eco_reroute_reach (um) of what a route
# leaves are taken off and routed again, up to eco_route_rounds routes in all
set eco_reroute_reach 3.0
set eco_route_rounds 4

# a clock leaf goes up a size in the routed stage while a register's clock pin
# sees more than this slew (ps) at SS on the routed parasitics; none in
# releases 1.0 to 1.5
set eco_clock_slew_limit {}

if {$settings_file ne ""} {
  source $settings_file
}

source $flow_dir/lib/corners.tcl
