G1: trial of the 937.5 MHz grade and its path classes
=====================================================

The grade starts from release 1.0's flow, unchanged but for the constraints: the patched 1.1 copy was
synthesized against ``constraints/phmm_engine_g7500.func.sdc`` (clk at 1,066.6 ps, the AXI4-Lite budgets
at their own 1,250 ps) and laid out with release 1.0's settings on release 1.0's floorplan. All trials ran
in the working tree at commit 976f055 plus the grade's files, with 8 layout threads (T0 and T1b with 4).

Synthesis
---------

At 800 MHz the worst setup was +77.3 ps at SS and the worst delete loop +84.9 ps (run R4), so about
106 ps had to come out of the worst core-clock paths. Synthesis against the grade's period did most of it
by itself: it mapped more of the arithmetic to SLVT and larger cells, for 4% more cells.

=========================  ==========  =========  ==========  ============================
Netlist                    Cells       SLVT       Registers   Synthesis estimate at target
=========================  ==========  =========  ==========  ============================
1.1 copy, 1,250 ps         44,524      16.4%      9,296       -61.5 ps
grade, 1,066.6 ps          46,259      20.4%      9,296       +9.7 ps
=========================  ==========  =========  ==========  ============================

The estimate adds a 10% derate for what placement and repair lose, so both netlists close at placement.
T0 laid out the 800 MHz netlist at the grade's period to measure what the new synthesis gained:

===========================================  ========  ==========  ============  ====================
Trial, through placement, estimated wires    WNS       Instances   Cell area     Utilization
===========================================  ========  ==========  ============  ====================
T0, 1.1 netlist of 1,250 ps                  +44.2 ps  57,176      7,912 um2     60%
T1, grade netlist, release 1.0's flow        +45.0 ps  51,445      7,281 um2     57%
T1b, T1 with SLVT open to repair             +49.3 ps  50,960      7,272 um2     57%
===========================================  ========  ==========  ============  ====================

Placement's repair closes either netlist, but the old one takes 5,731 more instances and 631 um2 more
area for the same slack, so the grade keeps its own synthesis. Opening SLVT to repair gained 4.3 ps at
placement and no instances worth having, while it took the SLVT count of the placed netlist from 3,438 to
5,783. T1 met setup with 34 ps to spare after routing, so SLVT stays budgeted to synthesis, as in the
800 MHz grade.

Path classes
------------

``make path-classes`` (``checks/path_classes.tcl``) times the worst path of each class. The first column is
T1 at placement with an ideal clock, the next two are T1 routed with the extracted parasitics of its final
stage and the built tree, and the last is release 1.0 at 1,250 ps for comparison (setup at SS).

=====================  ===============  ===============  ==============  ==============
Class                  T1 placed, SS    T1 routed, SS    T1 routed, FF   1.0 routed, SS
                       setup (ps)       setup (ps)       hold (ps)       setup (ps)
=====================  ===============  ===============  ==============  ==============
delete loop            +44.8            +46.7            +26.1           +84.9
inside a PE            +44.8            +46.2            +7.4            +76.3
PE-to-PE hop           +94.0            +34.2            +10.4           +114.9
SRAM reads             +706.1           +669.3           +174.4          +826.4
SRAM writes            +470.5           +347.3           +8.6            +577.2
stream input           +274.7           +242.5           +7.2            +436.4
stream ready output    +332.3           +290.6           +42.6           +488.2
score output           +258.9           +246.3           +36.7           +444.3
score ready input      +137.1           +152.9           +30.9           +219.9
AXI4-Lite inputs       +633.6           +439.3           +33.4           +919.6
AXI4-Lite outputs      +661.0           +639.7           +41.0           +1,037.9
register file          +442.2           +439.3           +11.9           +790.6
clock-gate enables     +612.5           +442.8           +85.7           +662.7
reset inputs           +988.1           +588.6           none timed      +821.4
synchronized resets    +442.2           +553.7           +12.8           +790.6
=====================  ===============  ===============  ==============  ==============

Each class with its cause, fix and budget:

- Delete loop and the other PE recurrences. The log-sum adders of one column are the longest logic. The
  period fell by 183 ps and the loop's slack by 38 ps, so synthesis and placement's repair took 145 ps
  out of the loop. No further fix. Budget: the period less the 38 ps uncertainty, met with about 45 ps
  to spare.
- PE-to-PE hop. Worst where the array turns (PE 9 to 10, beside the west channel), where the two PEs hang
  on different branches of the tree and PE 10's clock arrives 30 ps before PE 9's. After routing the worst hop carried three hold buffers (64 ps) in front
  of its register, which hold repair put there for a short path into the same pin. No fix was needed at
  +34 ps. A faster grade would keep hold buffers off the hop's long branch.
- SRAM reads and writes. The macros' pins face the array, and reads have 670 ps to spare. Writes have
  350 ps. Their hold at FF (+8.6 ps, a write-data pin) is the SRAM's 10% check derate, and hold repair
  covers it.
- Stream input and score output. Budgets of 500 ps in and 560 ps out are unchanged in time, so these lose
  the 183 ps of the shorter period, and keep 150 to 290 ps.
- Register file and AXI4-Lite ports. ``axil_clk`` is 367 ps shorter and the budgets stay 1,250 ps. Every
  path of the class had 790 ps or more at 800 MHz, and keeps 439 ps or more.
- Clock-gate enables. The enables come from registers of the PE before, a hop away. +443 ps.
- Resets. The reset inputs' bound is the core period, 1,066.6 ps, and keeps 589 ps.

The limit of the grade is therefore the PE array, with about 35 to 45 ps of setup to spare after routing,
and hold at FF, where T1 left 6.3 ps beyond the uncertainty (a scan input's SI pin, next to the stream
input at 7.2 ps). The closure attempts are recorded in ``runs/g2_grade_closure.rst``.

T1 was taken on through routing as soon as its placement had finished, since a whole layout takes seven
minutes, so its routed columns were at hand when this plan was written. Not checked in the trial: the shift mode (the classes time the functional constraints only), and the
sign-off command's own reading. Both come from the sign-off runs.
