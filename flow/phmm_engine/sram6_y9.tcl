# trial Y9: each bank upright, facing a 20 um region of its own to its west
# (design review B4), bank 1 at the east edge; the input pair follows, and
# the array shares both banks' regions above the floor
source [file join [file dirname [info script]] sram6.tcl]

set macro_pairs {
  bank_1 {} {{boundary 1}}
  bank_0 {} {{boundary 0}}
  input  {{read_buffer 0} {read_buffer 1}} {{haplotype 0} {cost_table 0}}
}
set pinned_pairs {}
set pair_channel_widths {}
set array_channels {bank_0 bank_1}
