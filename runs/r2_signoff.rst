Sign-off from a clean checkout
==============================

Run R2 cloned commit e682905 into an empty folder and ran the whole sign-off as the Makefile defines it,
from synthesis through the layout, the GDS and the views to the sign-off command and the project's own
checks::

   make signoff SIGNOFF_RUN="signoff run signoff/phmm_engine.toml -j 8"

It took 25 minutes on eight threads, 20 of them in the sign-off command. The command's verdict was:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 250 s
   PASS  gatesim      24 of 24 items passed, 1089 s
   PASS  crossings    3 of 3 items passed, 181 s
   PASS  drc          3 of 3 items passed, 1163 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS phmm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two checks that failed in R1 were mended in the testbench and the configuration (see the record of
R1), and nothing in the RTL or the layout scripts changed between the runs but the frozen outline, which
equals the one R1's flow had computed. The final DEF of R2 is byte for byte that of R1, and every figure
of R2 equals R1's, so the record check compared them with ``runs/signoff.csv`` and passed.

The project's own checks all passed on R2's layout: the scan shift simulation through all eight chains,
the four-state power-up runs on the RTL and the final netlist, the SLVT share (0.29%), the per-PE timing
at SS and FF with extracted parasitics, and the clock insertion and skew at SS and FF, with each selftest
rejecting its bad input.

==============================  ==========  ==========
Figure                          R1          R2
==============================  ==========  ==========
Verdict                         FAIL        PASS
Checks passed                   26          29
Setup slack at SS               +52.9 ps    +52.9 ps
Hold slack at FF                +2.7 ps     +2.7 ps
Clock skew                      46.5 ps     46.5 ps
Placed cells                    53,243      53,243
Static IR drop                  0.93%       0.93%
==============================  ==========  ==========

The worst paths of the sign-off timing:

.. code-block:: text

   func SS setup, slack +0.0529 ns
   Startpoint: u_pe_array.gen_pe[7].u_pe.active_tge[0]$_DFF_P_ (clocked by clk)
   Endpoint: u_pe_array.gen_pe[7].u_pe.delete_q[4]$_DFF_P_ (clocked by clk)

   func FF hold, slack +0.0027 ns
   Startpoint: u_strip_sequencer.write_data_q[7]$_DFFE_PP_ (clocked by clk)
   Endpoint: u_boundary_0.u_macro (clocked by clk)

The setup path is a delete loop, entered from the active tGE register behind its clock gate, which the
tree clocks about 35 ps later than the ungated registers. The per-PE report of the project reads the same
loop at +65.5 ps with the layout flow's own extraction, against the sign-off command's +52.9 ps. The hold
path is a boundary SRAM's write data, which needs about 50 ps of hold at every corner.

Not applicable in R2: antenna, because the kit has no antenna rules, and frozen, rebuilt, levels and
faults, which this block does not use. What R1's record lists as thin or unchecked still holds: 2.7 ps of
hold at FF, SRAM figures from typical-only views, DRC on 55 of 273 windows, and LVS without device
extraction.
