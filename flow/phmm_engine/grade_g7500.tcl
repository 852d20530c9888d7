# spare cells: about 1% of the placed cells, a kit every 16.2 um over the rows
# outside the macros and one amid each unit outside the PEs. A flop whose clock pin is tied is an unclocked register
# to the timer, and one on the tree would load it, so the kit has no flop.
set spare_kit {INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L
  OAI21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L}
set spare_pitch 16.2
set spare_units {u_axil_regfile u_stream_loader u_strip_sequencer u_score_accumulator}

# hold, 5 ps beyond the uncertainty at FF in both modes at sign-off. A margin
# of 16 ps after the tree took 7,777 buffers (trial T2), so the routed stage
# repairs the few ends below 6 ps instead, 1 ps above the aim for correlation.
set eco_hold_floor 6

# the pins of the 800 MHz grade, so that the chip top can take either
set pin_placement $flow_dir/phmm_engine/pins_release_1_0.tcl
