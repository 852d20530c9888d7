The 937.5 MHz grade
===================

``phmm_engine_g7500`` is the engine of release 1.1 for a core clock of 937.5 MHz, the DFI clock of an
LPDDR5X-7500 memory system. Its function, its 16 PEs, its eight SRAMs, its cycle behaviour and its register
map are those of release 1.1, given by the 1.1 specification and interface (the copies that
``make eco-source`` writes). It is synthesized and laid out afresh against its own constraints, on the
outline, pins and pin order of the 800 MHz grade, so that a chip top can take either grade in the same
place.

Release 1.3 changes the grade's register file in metal alone on two of its spare gates: a write to ID or
CONFIG answers SLVERR, and CONFIG[15:8] reads the revision 0x01. From release 1.3 on, the grade differs
from the 800 MHz grade in its register file (``doc/integration.rst``, section "Release 1.3").

Clocks and port budgets
-----------------------

The port budgets are those of the 800 MHz grade in time, because the fabric router and the dispatcher
that drive the ports do not change with the grade.

=========================  =============================  =====================================
Item                       Grade                          800 MHz grade
=========================  =============================  =====================================
``clk``                    1,066.6 ps (937.5 MHz)         1,250 ps
``axil_clk``               2,133.2 ps, ``clk`` / 2        2,500 ps, ``clk`` / 2
Scan shift clock           10 ns                          10 ns
Uncertainty                38 ps setup, 8 ps hold         38 ps setup, 8 ps hold
Stream and score ports     500 ps in, 560 ps out          500 ps in, 560 ps out
AXI4-Lite ports            1,250 ps both ways             the core period, 1,250 ps
Scan ports                 2.5 ns                         2.5 ns
Reset inputs, max delay    1,066.6 ps                     1,250 ps
=========================  =============================  =====================================

The AXI4-Lite budgets count against ``axil_clk`` and keep their own value of 1,250 ps in
``constraints/phmm_engine_g7500.func.sdc``. The 800 MHz constraints set them to the core period, which
equals 1,250 ps only at 800 MHz (finding G2 of the design review). The shift constraints are the 800 MHz
grade's. Every other requirement holds unchanged: SS at 0.63 V and 100 C with 5% OCV, hold also at FF,
insertion delay of at most 350 ps on ``clk`` and 420 ps on ``axil_clk``, skew of at most 80 ps, SLVT on at
most 28% of the cells, full scan in eight chains with clock gating throughout, and the pins of the 800 MHz
grade.

Spare cells
-----------

The grade carries spare cells for later metal-only ECOs. They are the only cells outside the function.
Every spare has its inputs on a tie cell of its own kit and its outputs open, takes no part in the scan
chains or the clock tree, and is kept from every repair of the flow (``dont_touch``).

====================  =====  =====================================================
Cell                  Count  Use
====================  =====  =====================================================
TIELOx1_ASAP7_75t_L   79     one a kit, holds the kit's inputs low
INVx2_ASAP7_75t_L     79     inverter
BUFx2_ASAP7_75t_L     79     buffer, also for hold or slew fixes
NAND2x1_ASAP7_75t_L   79     two-input NAND
NOR2x1_ASAP7_75t_L    79     two-input NOR
AOI21x1_ASAP7_75t_L   79     AND-OR-invert
OAI21x1_ASAP7_75t_L   79     OR-AND-invert
AO22x1_ASAP7_75t_L    79     AND-OR, a multiplexer with one inverter
====================  =====  =====================================================

The 553 spare gates are 1.0% of the grade's 56,844 placed cells.
The kits stand on a grid of 16.2 um over the rows outside the macros. A grid point over a macro moves to
the nearest free point beside it, a kit inside a PE's region joins that PE's placement group, and one more
kit stands amid the registers of each of the register file, the loader, the sequencer and the
accumulator. Every PE and each of those four units has spares among its own cells, and no functional cell
lies more than 25 um from a spare gate (``make spare-check``, figures in ``doc/releases.rst``, section
"Release 1.2").

The kit holds no flop. A flop whose clock pin is tied is an unclocked register to the timer, which the
sign-off constraints check refuses, and a flop on the clock tree would load it. A metal-only ECO that
needs a new register therefore has no spare to take it.

The scan figures count the functional flops: all 9,296 stand in the eight chains, 1,162 a chain, as in
release 1.1.

Closure
-------

At 800 MHz the worst setup was +77.3 ps and the worst delete loop +84.9 ps at SS (run R4), so about 106 ps
had to come out of the worst core-clock paths, and the AXI4-Lite paths lost 367 ps of their clock. The trial
T1 (``runs/g1_grade_trial.rst``) took release 1.0's flow unchanged with the grade's synthesis, and sorted
its worst paths by class:

======================  ==================  ==============  =========================================
Class                   Setup at SS, T1     Hold at FF, T1  Cause and fix
                        routed (ps)         routed (ps)
======================  ==================  ==============  =========================================
PE recurrences          +46.2               +7.4            the log-sum adders; synthesis at the
                                                            grade's period, no other fix
PE-to-PE hop            +34.2               +10.4           the tree's branches at the array's turn
                                                            and hold buffers on the hop's pin
SRAM reads, writes      +669.3, +347.3      +174.4, +8.6    writes need the SRAM check derate's hold
Stream and score ports  +152.9 and more     +7.2 and more   the unchanged 500 and 560 ps budgets
Register file, AXI4     +439.3              +11.9           the budgets' own 1,250 ps
Clock-gate enables      +442.8              +85.7           none needed
Resets                  +553.7              +12.8           none needed
======================  ==================  ==============  =========================================

The grade's synthesis gained the same slack at placement as the 800 MHz netlist with 5,731 fewer
instances. SLVT open to repair gained 4.3 ps at placement and was not taken, so SLVT stays with synthesis,
as at 800 MHz. The attempts that followed (``runs/g2_grade_closure.rst``) were about the pins, which now
come from release 1.0's final layout through ``flow/phmm_engine/pins_release_1_0.tcl``, the spare cells
and hold.

Hold is aimed at 5 ps beyond the uncertainty at FF in both modes. A 16 ps repair margin after the tree cost
3,445 more hold buffers and left 1.6 ps after routing, so the margin stays 10 ps and the routed stage
repairs every end below 6 ps (``eco_hold_floor``, 1 ps above the aim for correlation). In the grade's
layout no end was below it after routing, so the stage passed the routes through.
