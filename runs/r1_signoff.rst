First whole sign-off run
========================

Run R1 took commit 2d19148 from its placed database through the clock tree, routing, extraction and the
GDS merge, and ran the sign-off command on the result in both modes at SS, TT and FF::

   make signoff SIGNOFF_RUN="signoff run signoff/phmm_engine.toml -j 8 --record"

The layout stages took under two minutes on eight threads and the sign-off run 19 minutes. The verdict
was SIGNOFF FAIL, with 26 checks passed and two failed:

.. code-block:: text

   FAIL  crossings    3 of 4 items passed, 262 s
           fail other/rst_n: rst_n, s_axil_aresetn: matches no crossing that an earlier entry has not taken
           note: mode shift only shifts scan chains, and was not searched
   FAIL  gatesim      0 of 24 items passed, 798 s
           fail synth/test=smoke: fails from seed1, seed3, ones: BENCH FAIL test=smoke cycle 1:
           unexpected score word tag 9928 score ffff
   SIGNOFF FAIL phmm_engine (not signed off): 26 passed; failed: gatesim, crossings

Neither failure was in the design. The configuration had a second crossing entry for the shift mode,
which the command does not search, so the entry matched nothing. It was removed. The gate-level runs start
from random register states, and the testbench started its score monitor before the power-on reset had
acted, so it took the random contents of the score register at cycle 1 for a score word. The monitor now
starts once the resets have been released. Both checks passed on a rerun of bench, gatesim and crossings
with their own output folder.

Figures of R1:

=====================================  ===================================  ======================================
Figure                                 Value                                Limit
=====================================  ===================================  ======================================
Setup slack, func, SS                  +52.9 ps                             0
Hold slack, func and shift, FF         +2.7 ps                              0
Hold slack, func and shift, SS         +23.2 ps                             0
Clock latency (mean, SS)               280 ps                               350 ps (420 ps for axil_clk)
Clock skew (SS)                        46.5 ps                              80 ps
Placed cells (no fill, tap or decap)   53,243                               about 50,000 planned, 100,000 bar
Utilization                            60.4%                                54% at the floorplan
Static IR drop                         0.93%                                3%
Power at the workload                  54.9 mW                              none (37.5 mW of it the SRAMs)
DRC markers beyond a stock block's     0                                    0
Router violations                      0                                    0
Line and branch coverage               100%, 99.8%                          90%
Mutants caught                         30 of 30, 20 of 20 in control logic  -
=====================================  ===================================  ======================================

The project's own checks on the final layout (``make signoff-checks``) all passed: eight scan chains of
1,157 or 1,158 flops shift their pattern through, no control output is unknown after power-up on the RTL
and on the final netlist, SLVT is 0.29% of cells, clk reaches its sinks between 279 and 329 ps at SS
(skew 49 ps) and axil_clk between 299 and 300 ps, and every PE's delete loop and neighbour hop meets
setup and hold at SS and FF with extracted parasitics and no exception:

==========  ===================  ==================  ==================  ==================
Corner      Delete loop setup    Delete loop hold    Hop setup           Hop hold
==========  ===================  ==================  ==================  ==================
SS          +65.5 ps (PE 7)      +94.4 ps (PE 13)    +99.4 ps (PE 12)    +58.8 ps (PE 6)
FF          +589.9 ps (PE 6)     +43.9 ps (PE 13)    +617.4 ps (PE 12)   +25.4 ps (PE 6)
==========  ===================  ==================  ==================  ==================

What this run leaves thin or unchecked: hold at FF has 2.7 ps to spare, at SRAM write-data pins. The
SRAM timing views are typical only, so their paths carry a 10% derate each way and are estimates, and so
are the SRAMs' power and the IR drop, which takes the SRAM power of the specification. DRC ran on 55 of the
die's 273 windows, as the command draws them. ASAP7 has no LVS deck, so LVS traced metal to the cells'
pins without extracting devices, and the SRAMs are black boxes in both.
