# trial Y6: the released arrangement with a fence below the floor for both
# wrappers and the sequencer's held entries and write register, with their
# clock gates
source [file join [file dirname [info script]] sram6.tcl]

set wrapper_channel banks
set wrapper_units {u_boundary_* u_strip_sequencer.gen_hold* u_strip_sequencer.write_data_q*
  u_strip_sequencer.u_write_data_clock_gate.*}

# built before the routed stage's clock leaf repair
set eco_clock_slew_limit {}
