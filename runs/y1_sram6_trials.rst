Y1 to Y9: trial floorplans of release 1.6
=========================================

Release 1.6 holds each boundary bank in one ``fakeram7_256x256`` on release 1.5's outline and pins
(``doc/sram6.rst``). Three arrangements of the south band were laid out to choose the floorplan, each from
the data flow, and judged at placement, at the clock stage and at global route; a fourth, the arrangement
of design review B4, was laid out after the choice to answer that finding, so four designed arrangements
were tried in all, one over the three that the plan allowed. Variants of one arrangement change one
setting each. Every trial is the patched copy's synthesis (``build/sram6/synth``, 44,541 cells) with
release 1.5's settings, built by ``make sram6-layout SRAM6_VARIANT=NAME`` at four threads from the
settings files of 520ad54 (Y8 at eight threads from those of 79342bf), where Y1 to Y7 were named
``sram6_s1``, ``sram6_s2``, ``sram6_s3``, ``sram6_s3f20``, ``sram6_s4``, ``sram6_s5`` and ``sram6_s6``; the
next commit renamed them ``sram6_y1`` to ``sram6_y7`` with no other change. Y9 was added after the release was chosen and run R13 had begun, from
the settings file ``sram6_y9`` of the commit that records it. A flow takes three to ten minutes, so every
trial went on to the final stage, but each was judged before routing.

Arrangements
------------

- A (Y1, Y2): the plan's first arrangement. The banks stand as a mirrored pair around one 20 um channel at
  the east edge (bank 1 at x 160.272 R0, bank 0 at 106.704 MY), the input pair moves east behind them
  (x 49.248 and 85.968), and the array's turn widens from 13.06 to 37.25 um. The array shares the banks'
  channel above the floor.
- B (Y3, Y4): the input pair keeps release 1.5's place (x 25.056 and 61.776), so the turn and the array's
  U keep release 1.5's shape, and the array takes the rows freed between the input pair and bank 0 (the
  gap) above the floor, as it took bank 0's channel in release 1.5.
- C (Y5 to Y8): arrangement B with a 28 um channel between the banks (bank 0 at x 98.928), whose rows
  below the floor are the wrapper region for both banks' wrappers, the hold buffers of their 404 macro
  inputs and whatever else the placer brings. Y6 and Y7 fence the registers that feed the macros below the
  floor; Y8 is the released settings.
- D (Y9): design review B4's arrangement. Both banks stand upright (pins west), bank 1 at the east edge
  and bank 0 at x 106.704, each facing a 20 um region of its own to its west; the input pair follows at
  x 32.832 and 69.552, and the array shares both regions above the 30 um floor.

Results
-------

The wrapper region is the banks' channel below the floor; "placed" is its density on the placed DEF and
"routed" on the final DEF. The worst other region is the densest region of the rows outside the array and
the wrapper region on the final DEF. Setup and hold are the flow's figures at the final stage (setup at
SS, hold at FF); insertion and skew are ``clk``'s at SS by the project's clock-tree check on the final
layout, against 350 and 80 ps. Every trial's global route had no overflow.

====  ====  =======  =====  ======  ======  ==============  ======  ======  ==============  =====
Run   Arr.  Channel  Floor  Placed  Routed  Worst other     Setup   Hold    Insertion (ps)  Skew
====  ====  =======  =====  ======  ======  ==============  ======  ======  ==============  =====
Y1    A     20 um    20 um  59.0%   64.8%   64.2%           +59.4   +3.7    264.9 to 338.1  73.3
Y2    A     20 um    30 um  52.8%   65.7%   65.0%           +40.0   +7.7    239.4 to 322.3  82.9
Y3    B     20 um    30 um  56.5%   68.6%   64.8%           +58.9   +10.1   282.5 to 349.4  66.9
Y4    B     20 um    20 um  62.0%   74.6%   72.6%           +47.1   +4.1    242.9 to 309.4  66.5
Y5    C     28 um    20 um  50.3%   64.2%   68.2%           +31.7   +7.8    284.2 to 355.4  71.2
Y6    C     28 um    30 um  39.4%   92.7%   98.8% (gap)     -7.7    -5.2    278.3 to 514.9  236.6
Y7    C     28 um    30 um  19.1%   31.6%   64.5%           +19.0   +4.5    262.0 to 513.8  251.8
Y8    C     28 um    30 um  42.8%   51.3%   62.2%           +43.3   +1.9    266.3 to 316.2  50.0
Y9    D     2 x 20   30 um  42.4%   49.2%   65.5%           +64.6   +8.4    247.4 to 301.0  53.6
====  ====  =======  =====  ======  ======  ==============  ======  ======  ==============  =====

Findings
--------

The wrapper region fills to what the placer leaves it, whatever its size: from placement to routing its
cells grew by 1.20 to 1.21 (Y3, Y4, Y8), where release 1.4's channels outside the array grew by 1.02 to
1.12. The growth is hold buffers: in Y4 the region's 241.7 um2 of cells were both wrappers (135.8 um2),
445 hold and repair buffers (36.4 um2), 32.6 um2 of gates and the sequencer's registers: the 404 macro
inputs take their hold buffers beside their pins. The floorplan check therefore holds a
placed DEF's wrapper region with a growth of 1.21, and rejects Y1 (71.4% routed by that growth) and Y4
(75.0%), the plan's arrangement of design review B1. A 30 um floor in a 20 um channel (Y2, Y3) still
routed at 65.7 and 68.6%; only the 28 um channel at a 30 um floor (734 um2) leaves room, at 52%.

Arrangement A widens the turn, and the array's far corner gets later: Y2's latest register was in PE 5
at the northwest corner, 322 ps, behind its PE's clock gate, for 82.9 ps of skew. Arrangement B keeps
release 1.5's U; its latest registers were the sequencer's new gated registers. In Y5 the write register
spread from the wrapper region up to PE 14's rows (x 156, y 104), since lane 3 is loaded from PE N-1's
outputs, so its gated tree ran 355 ps.

Fencing those registers below the floor (Y6, all the wrapper registers and the sequencer's; Y7, the
sequencer's alone) made it worse: the tree's buffers may not stand inside a fence, so their gated trees
reached 514 ps, and in Y6 the wrappers' read registers, held far from PE 0, missed setup by 382 ps at
global route and the repair filled the region to 92.7%. The released settings leave those registers
free, with the 28 um channel and its 30 um floor.

Y8 was taken through the sign-off command in the working tree (29 checks passed; its record check
failed, as it does for a level's first run without ``--record``) and through every own check, which all
passed. Its clock tree is release 1.4's, with one addition. Its first sign-off run in the working tree failed
the sign-off command's clock-pin slew at TT (61.9 ps on two of the write register's pins, against 60 ps),
although the placement's parasitics read its leaves under release 1.4's 70 ps at SS; a leaf limit of 60 ps
at placement reached 70.9 ps at TT on another leaf. The routed stage now takes a clock leaf up a size
while a register's clock pin reads over 60 ps at SS on the routed parasitics
(``eco_clock_slew_limit``), which resized two leaves and left the worst pin at 55.5 ps at TT.

Arrangement D (Y9) was laid out after the release was chosen, to answer design review B4 with a layout.
Its wrapper region beside bank 1's pins routed at 49.2% and bank 0's own region at 44.8%; the sign-off
command's ``--early`` on its placed DEF passed the tap rule with every cell on a row holding its taps, and
the floorplan check counted one facing channel of at least 20 um. Its timing margins came out larger than
Y8's (setup +64.6 ps, hold at FF +8.4 ps, skew 53.6 ps), but the rows above the cost table routed at
65.5%, over the 65% bar, because the input pair moved 7.8 um east; on the placed DEF they read 58.0%.
Y9 is therefore not released. It is the first candidate for a later layout of release 1.6, once the
rows above the cost table are relieved, and it would take a sign-off run of its own.

Not done
--------

The trials were judged by the flow's figures and the project's checks, not by sign-off runs; only Y8
went through the sign-off command. The 28 um channel was the one wider channel tried. The four
arrangements differ in more than one setting, so the effect of the input pair's place alone is read from
Y2 against Y3 (both with a 20 um channel and a 30 um floor).
