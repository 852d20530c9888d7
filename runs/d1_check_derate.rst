D1: direction of the SRAM check derate
======================================

The SRAM timing views are typical only, so both SDCs derate the macros' delays by 10% each way. Their setup
and hold check times were left as the typical view gives them, and R2's worst hold at FF (+2.7 ps) was at a
boundary bank's write data against a hold time of 50 ps taken unchanged from that view.

D1 was a probe on R2's routed layout, in one timing session at FF with sign-off's parasitics and the
functional constraints of e682905. ``set_timing_derate -cell_check`` on the ``fakeram*`` library cells was
set to each of four values in turn, and the worst hold path into any macro input and the setup path into
``u_cost_table.u_macro/addr_in[4]`` were reported each time.

========================  =============================  ==========  ===============================  ===========
Check derate              Hold time at wd_in[7] (ps)     Hold slack  Setup time at addr_in[4] (ps)    Setup slack
========================  =============================  ==========  ===============================  ===========
none                      50.00                          +2.67       50.00                            +883.46
``-early 1.10``           55.00                          -2.33       50.00                            +883.46
``-late 1.10``            50.00                          +2.67       55.00                            +878.46
``-early 0.90``           45.00                          +7.67       50.00                            +883.46
``-late 0.90``            50.00                          +2.67       45.00                            +888.46
========================  =============================  ==========  ===============================  ===========

The timer applies a check derate's early value to hold checks and its late value to setup checks, so both
values are 1.10 to make each check harder. The SDCs of both modes now carry
``set_timing_derate -cell_check -early 1.10`` and ``-late 1.10`` on the SRAMs (commit e54bc5c). On R2's
layout this turned the hold at ``u_boundary_0.u_macro/wd_in[7]`` into a miss of 2.3 ps, which the ECO stage
repaired in run E1. Every SRAM figure remains an estimate.
