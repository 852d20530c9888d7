Release 1.6: the six-SRAM derivative
====================================

Release 1.6 is release 1.5 with each boundary bank held in one ``fakeram7_256x256`` instead of two
``fakeram_256x128``: six SRAMs an engine instead of eight, 64 fewer SRAM instances over the accelerator's
32 engines, the same bits and the same macro area (a 256x256 macro is exactly two 256x128 macros, 2,751.9
in Liberty area). It keeps release 1.5's outline, pins, function, clocks, constraints and targets, so it
drops into release 1.5's tile, while every hand-off view is new. This document is the specification of
what differs from release 1.5 (``doc/compact.rst``); the trials that chose the floorplan are recorded in
``runs/y1_sram6_trials.rst`` and the plan's review findings are rows B1 to B4 of
``doc/design_review.rst``.

What is the same
----------------

- Function at the ports: release 1.1's, bit for bit and cycle for cycle where the specification fixes
  cycles. The locked bench, model and vectors pass unchanged on the derivative's RTL.
- Outline, pins and ports: release 1.5's exactly (``[frozen]`` keeps ``ports``, ``pins`` and ``outline``
  against release 1.5's final DEF), 193.536 by 120.96 um.
- Clocks and constraints: ``clk`` at 1.25 ns and ``axil_clk``, both modes, in the released SDC files.
- Targets: the locked limits ``signoff/phmm_engine_sram6.limits.toml`` are release 1.5's with the SRAM
  power list of the drop analysis naming the six macros (``fakeram7_256x256`` at 6.0 mW, the two macros
  that it replaces). The configuration ``signoff/phmm_engine_sram6.toml`` keeps release 1.5's goals: the
  logic's power ``power_mw - macro_power_mw`` at most 15.728 mW and the cell area at most 7,793.97 um2.
- The layout settings are release 1.5's (``flow/phmm_engine/compact.tcl``, which reads release 1.4's),
  timer setting included; ``flow/phmm_engine/sram6.tcl`` reads them and changes only the south band.

RTL
---

The change is limited to the boundary row's storage and is a patch on release 1.1's copy
(``eco/sram6``, applied by ``make sram6-source`` to ``build/sram6/src``). The specification in that
copy gives the word layout and timing:

=====================  =================================================================================
Item                   Release 1.6
=====================  =================================================================================
Word of a bank         slot s = column - 1, word s / 4, lane s mod 4 in bits [48k+47:48k], bits
                       [255:192] written as zero
Read (PE 0's side)     word w read with its enable at feed count 4w, held in the wrapper from 4w+2 to
                       4w+5, one lane a cycle
Write (PE N-1's side)  three entries held, the word written with the fourth or the strip's last column; the
                       unused lanes of a short last word repeat its last entry
Wrapper                ``sram_256x256``: registers the read word's 192 used bits the cycle after a read
New gated registers    the wrappers' read registers (2 x 192), the held entries (3 x 48) and the write
                       register (192), each gated by its load enable
=====================  =================================================================================

Synthesis gives 44,541 cells and 9,466 registers (release 1.5's netlist: 44,524 and 9,296), proved equal
to the patched RTL.

Floorplan
---------

The south band holds, from the east, the two banks as a mirrored pair around one channel, then the input
pair at release 1.5's place, then the array's turn and the interface strip:

==========================  =====================  ================================
Macro                       x (um), orientation    Faces
==========================  =====================  ================================
bank 1 (``u_boundary_1``)   160.272, R0            the banks' channel, pins west
bank 0 (``u_boundary_0``)   98.928, MY             the banks' channel, pins east
cost table, haplotype SRAM  61.776, R0             the input channel
read buffers                25.056, MY             the input channel
==========================  =====================  ================================

The banks' channel is 28 um wide instead of 20 um, and the freed rows between the input pair and bank 0
(the gap, 16.4 um between halos) are shared with the array above the floor, as release 1.5 shared bank 0's
channel. The array's U therefore keeps release 1.5's shape: PE 0 at the northeast corner above bank 1, the
upper row westward, the turn 13.06 um wide west of the macros, the lower row eastward over the input pair
and down the gap, and PE N-1 with the score accumulator down the banks' channel to its floor.

The banks' channel below 30 um is the wrapper region. Its rows (24.3 by 30 um, 734 um2) hold both banks'
wrappers with their read registers beside the macros' read pins, which end 27.6 um up the macros, and the
hold buffers that the 404 macro inputs need. In release 1.5 each bank's wrappers took 150 to 170 um2 of a
320 um2 foot; sharing one 20 um channel below 20 um (322 um2) gave 75% once routed in trial Y4, over the
65% bar, and widening the channel to 28 um at a 20 um floor (trial Y5) left 64.2%. The sequencer's held
entries and write register are not fenced: a fence of their own put their gated clock trees at 514 ps
(trials Y6 and Y7), since the tree's buffers may not stand inside a fence, and left free they stand near
their loads.

Each bank facing a 20 um region of its own (trial Y9, design review B4) passed the tap rule and had larger
timing margins, but moved the input pair 7.8 um east, and the rows above the cost table then routed at
65.5%, over the 65% bar, so it was not released.

Density budget
--------------

The rows outside the macros, by region of the floorplan check, against release 1.5 (placed DEFs):

============================  ================  ================
Region                        Release 1.5 um2   Release 1.6 um2
============================  ================  ================
array                         9,588             9,798
banks' channels below floor   320 + 320         734
gap below the floor           none              495
input channel                 1,387             1,387
above the cost table          415               415
interface strip               867               867
rest and slivers              270               242
total                         13,167            13,938
============================  ================  ================

The derivative gains about 770 um2 of rows: bank 0's new macro covers release 1.5's bank 0 channel, whose
rows the array held above 20 um, and two fewer macros need two fewer halos. Its gain is two fewer SRAM
instances and halos an engine, not area. The floorplan check holds release 1.6 to release 1.5's rules,
with the wrapper region a region of its own: on a placed DEF its cells count times 1.21, the growth from
placement to routing that trials Y3, Y4 and Y8 measured there (1.20 to 1.21, the hold buffers at the
macro inputs). ``make sram6-floorplan-check-test`` shows the check reject trial Y4, both banks' wrappers
in a 20 um channel below 20 um.
