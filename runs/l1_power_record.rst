L0 to L5: the power record of release 1.4
=========================================

Release 1.4 lays release 1.1's function out afresh for the logic's power, as a drop-in for release 1.1.
This record measures release 1.1, lays out a baseline with the released settings, correlates the flow's
own estimate with the sign-off command, and follows three attempts, each aimed at dynamic power at the
typical corner, from plan to the sign-off command's power run. Every power figure is at the sign-off
command's power corner (TT) on the released workload (``+test=workload``) with the 800 MHz grade's
``[power]`` table, unless it says SS.

The layouts ran in the working tree on top of commit aa1951f with the settings that commits 1b48784
and 20c7cc5 hold (the attempts' settings files are ``flow/phmm_engine/lp_*.tcl``), 8 layout threads,
from release 1.1's synthesis (``make eco-synth``). Run L0 is the baseline's power run, L1 to L3 the
attempts, L4 the whole sign-off of attempt A3, and L5 that of release 1.4 with A3's clock edges repaired. A layout is built by ``make lp-layout LP_VARIANT=NAME`` (or ``lp-clock``
up to the clock stage), the flow's estimate by ``make lp-estimate LP_VARIANT=NAME LP_STAGE=STAGE``, and a
power run of the sign-off command by ``make lp-power LP_VARIANT=NAME``. The tables by cell purpose are
written by ``checks/power_purpose.py`` from a power run's ``power/instances.tsv`` and the final netlist;
the whole tables are in ``runs/l1_power/``.

Release 1.1 measured
--------------------

Run R9 (``make signoff`` on a clean clone of 704fe38) rebuilt release 1.1's layout and ran its whole
sign-off, the power check included; its ``report.json`` and ``power/instances.tsv`` are the measurement.

.. code-block:: text

   power_mw 54.961   macro_power_mw 37.484   logic (power_mw - macro_power_mw) 17.476
   internal 28.576   switching 6.082   leakage 1.102
   clock 4.321   sequential 7.589   combinational 5.566   macro 37.484   pad 0

``macro_power_mw`` is the SRAMs' own Liberty power, 18.284 mW (17.237 internal, 0.016 switching, 1.031
leakage), and the specification's allowance, 19.2 mW (four 256x128 at 3.0, three 256x64 at 2.0 and one
128x64 at 1.2). The SRAMs' internal power is their clock pins: each charges 1.345 pJ on each edge, 2.152 mW
at 800 MHz, whether the SRAM is enabled or not. The logic is therefore 17.476 mW, and the goal of 90% of it
is at most 15.728 mW (17.476 x 0.9 = 15.7284, rounded down), written in
``signoff/phmm_engine_lp.toml`` as ``logic_power_mw = power_mw - macro_power_mw``.

By cell purpose (``runs/l1_power/release_1_1.txt``):

.. code-block:: text

                                  cells  area_um2 internal_mw switching_mw leakage_mw  total_mw
   flop                            9296    3398.5       6.819        0.745     0.0255     7.589
   logic                          33593    3354.6       2.093        2.585     0.0302     4.708
   clock tree buffer                672     156.8       2.054        2.247     0.0031     4.304
   repair buffer                   2337     164.9       0.068        0.315     0.0026     0.386
   rebuilt logic                   1807     213.8       0.135        0.111     0.0018     0.248
   hold buffer, functional         3021     252.1       0.078        0.044     0.0039     0.126
   hold buffer, shift              2404     198.9       0.075        0.017     0.0033     0.095
   clock gate                        33      22.7       0.016        0.002     0.0000     0.018
   hold buffer, both                383      31.6       0.001        0.001     0.0006     0.003

The flops are 43% of the logic's power, almost all of it internal power at their clock pins, and 7,511
of the 9,296 have no enable, so synthesis could gate at most 1,785 of them. The clock tree is 672 BUFx12
cells (629 of them drive the registers' clusters), whose internal power is 2.05 mW; its switching power,
2.25 mW, charges mostly the flops' clock pins. The PEs hold 36,301 of the cells and 10.1 mW, about 0.6 mW
each. By threshold, 52,713 cells are LVT, 800 SLVT and 33 RVT (the clock gates). The logic leaks
0.071 mW at TT; at SS it leaks 0.652 mW (the flow's estimate at SS on R9's final layout, the SRAMs'
leakage left out).

Ideas that need RTL, left for a later release:

- Gating each SRAM's clock by its enable. On the workload the enables are high 28% (boundary 0 and 2),
  0% (boundary 1 and 3), 23% (cost table), 6% (haplotype, read buffers) of the time (the sign-off
  command's activity of ``ce_in``), so a gate in front of each clock pin would save about 15 mW of the
  18.3 mW Liberty power (2.152 mW times the share of time each enable is low), at the cost of eight clock
  gates. The equivalence proof compares macros at their pins, so this changes the netlist's function at
  the SRAMs' clock pins and needs the RTL to carry the gates.
- Gating the PEs in a strip's last rows. On the workload 11% of the PE-cycles of its strips are idle rows
  of a last strip (from the pairs' R and H and the bound's H + 3N + 8 cycles a strip), so gating them
  would save about 11% of the PEs' flop clock power and their share of the tree, about 0.8 mW.

Baseline and correlation
------------------------

The baseline (``lp_base``) is release 1.1's synthesis laid out with the released settings of the 800 MHz
engine, the spare kits of release 1.2 and release 1.0's pins from their table. Its power run of the sign-off
command (``make lp-power LP_VARIANT=lp_base``) read:

.. code-block:: text

   power_mw 55.016   macro_power_mw 37.485   logic 17.531   (release 1.1: 17.476)
   internal 28.598   switching 6.115   leakage 1.103
   clock 4.303   sequential 7.621   combinational 5.608

So the relayout alone moves the logic by +0.055 mW. It has 7,250 hold buffers (3,966 functional, 2,634
shift, 650 on both) against release 1.1's 5,808.

The flow's estimate (``checks/power_estimate.tcl``) runs the workload on the netlist of the stage being
judged, so every gate of a new synthesis or repair has its own activity, and reads that activity into the
open timer with the stage's parasitics at TT. On the baseline:

.. code-block:: text

   stage      parasitics                   logic_mw   sign-off   difference
   7_clock    estimated from placement       17.863     17.531     +0.332 (+1.9%)
   10_final   extracted (open extractor)     17.521     17.531     -0.010 (-0.06%)

and on release 1.1's final layout the same script gave 17.466 against 17.476. The clock stage is the
first with the tree and the hold buffers, so ideas are judged there, less the baseline's 0.33 mW offset.

Attempts
--------

Each attempt is ranked by the flow's estimate at the clock stage, dynamic power at TT; the groups are the
timer's. Insertion and skew are the clock stage's own report at SS (the limits are 350 and 80 ps).

.. code-block:: text

   layout       sequential  combinational  clock   logic_mw   insertion_ps   skew_ps   cells
   lp_base        7.716        5.648       4.498    17.863     260.7-327.4     66.7    53,515
   lp_a1_tree     7.743        5.684       3.947    17.373     328.5-405.7     77.3    53,946
   lp_a1_6f       7.709        5.666       3.609    16.985     241.6-320.1     78.5    52,758
   lp_a1          7.753        5.591       3.403    16.748     256.8-334.9     78.2    52,364
   lp_a2_6f       7.460        5.322       3.610    16.392     251.0-329.8     78.8    49,481
   lp_a2          7.441        5.331       3.267    16.040     263.1-330.4     67.3    49,656
   lp_a2_rvt      7.473        5.320       3.229    16.023     269.1-346.5     77.4    50,020
   lp_a3          7.532        5.318       2.723    15.573     268.9-344.9     76.0    49,432
   lp_a3_6f       7.502        5.307       2.864    15.674     272.1-344.1     72.0    49,667
   lp_a3_24       7.437        5.325       2.851    15.613     255.1-336.6     81.6    49,427

A1, the clock tree's cells (``lp_a1.tcl``). On release 1.1's final layout, the timer gave 1.33 mW less
with every BUFx12 of the tree made BUFx4f, and 0.96 mW less with BUFx6f. A tree of the small cells
throughout (``lp_a1_tree``) came to 406 ps of insertion at SS, over the 350 ps limit, and saved only
0.49 mW, because its longer trunk added switching. With BUFx4f at the clusters alone and BUFx12 in the
trunk and root, the estimate fell by 1.115 mW, the clock group's internal power by 1.124 mW; the flops'
clock pins keep the tree's switching power. The cluster buffers rose from 628 to 737. Limited by the
insertion delay.

A2, size and threshold recovery on the paths with slack (``lp_a2.tcl``), aimed at the combinational and
sequential groups, with about 1 mW expected from the what-if below and the 48 ps of setup slack that A1
left at the clock stage to spend. At TT an RVT cell draws less internal power than its LVT twin: on release 1.1's layout
all flops RVT gave 0.29 mW less and all cells RVT 1.04 mW less, nearly all internal power. RVT joins the
cells that repair may use, SLVT stays barred, and ``repair_timing -recover_power 100`` runs after the
setup repair and before the hold repair, keeping 30 ps of setup slack. The estimate fell by 0.708 mW from
A1 (sequential -0.31, combinational -0.26, clock -0.14), with 2,708 cells fewer. RVT cells at the
clusters (``lp_a2_rvt``) saved 0.02 mW more for 16 ps more insertion, which left too little below the
limit. Limited by setup slack: the clock stage's worst setup slack at SS fell from 48 to 32 ps.

A3, fewer clusters (``lp_a3.tcl``). After A1 and A2 the cluster buffers still drew most of the tree's
internal power, one for every 14 registers; halving their number was expected to save about half of the
clock group's 0.91 mW of internal power, less the slower edges' cost at the flops. Clusters of up to 32
registers within 35 um took them from 661 to 469 and the estimate down by 0.467 mW, mostly in the clock group (internal -0.29, switching
-0.25, the clusters' buffers' own input pins), with the sequential group +0.09 from slower clock edges.
BUFx6f at the larger clusters (``lp_a3_6f``) saved 0.10 mW less, and clusters of 24 within 30 um
(``lp_a3_24``) 0.04 mW less with 81.6 ps of skew at the clock stage. Limited by insertion delay and skew:
A3 routed came to 269.2 to 342.5 ps and 73.3 ps at SS in the clock-tree check (7.5 and 6.7 ps inside the
limits).

A3 routed, power run of the sign-off command (``make lp-power LP_VARIANT=lp_a3``), before and after by
power group against the baseline and release 1.1:

.. code-block:: text

   group (mW)        release 1.1   baseline   A3 (lp_a3)   A3 - baseline
   internal              28.576      28.598      26.753        -1.845
   switching              6.082       6.115       5.700        -0.415
   leakage                1.102       1.103       1.068        -0.035
   clock                  4.321       4.303       2.560        -1.743
   sequential             7.589       7.621       7.439        -0.182
   combinational          5.566       5.608       5.237        -0.371
   macro                 37.484      37.485      37.485        +0.000
   power_mw              54.961      55.016      52.721        -2.295
   logic                 17.476      17.531      15.236        -2.295

The logic's power is 15.236 mW, 87.2% of release 1.1's, under the bound of 15.728 mW by 0.49 mW; cell
area is 7,510.0 um2 (release 1.1: 7,794.0). The flow's estimate of A3's final stage read 15.226 mW. By purpose (``runs/l1_power/lp_a3.txt``):

.. code-block:: text

                                  cells  area_um2 internal_mw switching_mw leakage_mw  total_mw
   flop                            9296    3403.8       6.692        0.739     0.0071     7.438
   logic                          33979    3389.0       1.988        2.629     0.0263     4.644
   clock tree buffer                514      65.6       0.572        1.969     0.0011     2.542
   repair buffer                   1641     150.3       0.039        0.218     0.0005     0.257
   rebuilt logic                   1532     171.6       0.109        0.088     0.0007     0.197
   hold buffer, functional         1400     113.4       0.049        0.025     0.0002     0.074
   hold buffer, shift              1601     126.9       0.050        0.013     0.0002     0.064
   clock gate                        33      22.7       0.016        0.002     0.0000     0.018
   spare                            632      56.4       0.000        0.000     0.0005     0.000
   hold buffer, both                119      10.2       0.000        0.000     0.0000     0.000

Hold buffers fell from 7,250 in the baseline to 3,120 (1,400 functional, 1,601 shift, 119 on both),
with the repair's hold margin unchanged at 10 ps. By threshold, 33,664 cells are RVT, 14,760 LVT and
2,323 SLVT (4.6%, all from synthesis). The logic leaks 0.037 mW at TT and 0.307 mW at SS (baseline:
0.664 mW, release 1.1: 0.652 mW), which the goal does not count.

A3's clock edges
----------------

Run L4, the whole sign-off of A3 (``make lp-signoff`` in the working tree at 1b48784), passed 28 checks,
the goals among them (logic power and cell area), and failed two: ``record``, since L4 wrote no record,
and ``clocks``, whose limit of 60 ps on the registers' clock pins at TT A3 broke at 83.5 ps on 1,369 of
the 9,296 pins, all at clusters of up to 32 registers on one BUFx4f. Release 1.1's tree reads 40.1 ps.
The flow's own reading of the same slews (the open timer at TT on the final layout and the open
extractor's parasitics) gave 83.49 ps and 1,369 pins, so further forms were judged routed with it,
together with the clock-tree check at SS and the estimate:

.. code-block:: text

   form (on A3), settings file                    TT slew_ps  pins>60  insertion_ps  skew_ps  logic_mw
   A3 as built, lp_a3                                 83.5      1,369   269.2-342.5     73.3    15.226
   BUFx4f or BUFx6f, aim 75 ps, lp_a3_aim75           63.9         55   277.4-345.2     67.8    15.381
   BUFx4f, BUFx6f or BUFx8, aim 65, _aim65_mixed      62.5         54   257.3-352.4     95.1        -
   BUFx6f, BUFx8 or BUFx12, aim 65, _aim65_large      59.2          0   236.7-337.1    100.3        -
   BUFx4f only, aim 75 ps, lp_a3_aim75_4f             77.1        215   233.6-324.6     91.0        -
   BUFx6f, within 25 um, lp_a3_6f_25um                68.3         86   240.3-331.5     91.2        -
   BUFx6f, 24 within 25 um, lp_a3_6f_24_25um          59.7          0   246.6-341.5     94.9        -
   BUFx4f, repair over 70 ps, lp_a3_repair70          59.5          0   260.2-345.2     85.1        -
   BUFx6f, repair over 70 ps, lp_a3_6f_repair70       59.4          0   273.7-354.4     80.7        -
   24 in 30 um, repair, lp_a3_24_repair70             50.7          0   252.8-340.4     87.6        -
   aim 75 ps and repair over 70 ps, lp_a3s            58.6          0   275.1-347.8     72.6    15.433

The three forms with the repair were built before the repair was limited to the tree's buffers (below),
so they rebuild a little differently now.

The repair takes a tree buffer a size up (BUFx6f, BUFx8, BUFx12) while its pins see over 70 ps at SS on
the placement's parasitics; on A3 that mark covered every cluster that read over 55 ps at TT once routed.
Mixed sizes chosen by the tree builder alone, or a repair without the aim, broke the 80 ps skew limit,
because the latest registers are those behind PE 5's clock gate (trunk, cluster buffer, gate, cluster
buffer), from which a faster cluster elsewhere moves away. The last form is release 1.4 (``lp_a3s.tcl``, 118 buffers a size up): it meets the slew limit
by 1.4 ps and the insertion limit by 2.2 ps, at a cost of 0.21 mW on the estimate. A repair mark of 62 ps
(``lp_a3s_62``) gave 55.9 ps of slew with the same insertion (347.9 ps) and was not taken, since the
insertion margin is set by the gated branch, not by the edges.

A first form of the repair also took buffers off the tree whose cells were on its ladder (30 of its 148
resizes, load-slew buffers among them); it read 53.8 ps, 277.6 to 341.9 ps, 64.2 ps and 15.472 mW, the
figures that the message of commit 20c7cc5 quotes, and is not release 1.4, whose repair takes only the
tree's buffers (``clkbuf_*``).

``flow/phmm_engine/lp.tcl`` sources ``lp_a3s.tcl``. Run L5 is the whole sign-off of that layout in the
working tree at 20c7cc5 (``signoff run signoff/phmm_engine_lp.toml``, then ``make lp-checks``); run R10
repeated it from a clean checkout.

Release 1.4
-----------

L5 passed 29 checks and failed only ``record``, which it was not asked to write; its logic power was
15.443 mW. Its own checks (``make lp-checks``) passed but two: the spare-cell check found no kit in PE 8's
region, since release 1.2's grid rule leaves that to where the registers fall, and the floorplan check's
chain tracer stopped at a CKINVDC that the repair had put on a data net after chain 6's last flop (the
scan shift simulation had shifted all eight chains through). Commit 87d3f93 puts a kit amid any PE whose
registers are nearest to none of the grid's points (release 1.4 gains one, amid PE 8: 560 spare gates in
80 kits) and lets the tracer follow clock inverters. The layout that release 1.4 builds since then reads
53.6 ps of clock-pin slew at TT, insertion 276.3 to 346.5 ps and skew 70.3 ps at SS, and passes both
checks. Run R10 (``make signoff`` on a clean clone of 87d3f93, ``runs/r10_signoff.rst``) built the same
final DEF, byte for byte, and signed it off; its power run, by group against the baseline and release 1.1:

.. code-block:: text

   group (mW)        release 1.1   baseline   release 1.4   1.4 - 1.1
   internal              28.576      28.598      26.936        -1.640
   switching              6.082       6.115       5.723        -0.359
   leakage                1.102       1.103       1.067        -0.035
   clock                  4.321       4.303       2.852        -1.469
   sequential             7.589       7.621       7.384        -0.205
   combinational          5.566       5.608       5.206        -0.360
   macro                 37.484      37.485      37.485        +0.001
   power_mw              54.961      55.016      52.927        -2.034
   logic                 17.476      17.531      15.442        -2.034

The logic's power is 15.442 mW, 88.4% of release 1.1's and 0.286 mW under the bound; the flow's estimate
of the final stage read 15.432 mW. Cell area is 7,504.9 um2 and placed cells 50,627. By purpose
(``runs/l1_power/lp.txt``):

.. code-block:: text

                                  cells  area_um2 internal_mw switching_mw leakage_mw  total_mw
   flop                            9296    3403.0       6.638        0.739     0.0070     7.384
   logic                          33989    3392.7       1.982        2.618     0.0255     4.626
   clock tree buffer                501      75.4       0.832        2.001     0.0013     2.835
   repair buffer                   1838     160.7       0.041        0.230     0.0005     0.272
   rebuilt logic                   1540     170.7       0.106        0.082     0.0007     0.189
   hold buffer, shift              1603     126.2       0.055        0.014     0.0002     0.070
   hold buffer, functional         1152      93.6       0.029        0.020     0.0001     0.049
   clock gate                        33      22.7       0.016        0.001     0.0000     0.017
   spare                            640      57.2       0.000        0.000     0.0005     0.000
   hold buffer, both                 35       2.7       0.000        0.000     0.0000     0.000

Hold buffers are 2,790 (1,152 functional, 1,603 shift, 35 on both), against 5,808 in release 1.1 and
7,250 in the baseline, with the repair's margin as released; routed hold at FF is +7.9 ps in both modes
(release 1.1: +3.8 and +0.4 ps). Of the cells other than macros, 66.9% are RVT, 28.7% LVT and 4.4% SLVT.
The logic leaks 0.302 mW at SS (release 1.1: 0.652 mW), by the flow's estimate at SS on the final
layout.

Against release 1.1, the clock group fell by 1.47 mW of the 2.03 mW (A1 and A3, and 0.14 mW of A2's at
the clock stage) and the sequential and combinational groups by 0.57 mW (mostly A2), while the relayout
alone had added 0.06 mW. Leakage, which the goal
does not count, fell from 1.102 to 1.067 mW at TT, nearly all of it the SRAMs' 1.031 mW.
