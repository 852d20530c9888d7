# trial Y7: trial Y6 with the sequencer's registers alone in the fence, and
# the wrappers' read registers free to stand between the read pins and PE 0
source [file join [file dirname [info script]] sram6_y6.tcl]

set wrapper_units {u_strip_sequencer.gen_hold* u_strip_sequencer.write_data_q*
  u_strip_sequencer.u_write_data_clock_gate.*}
