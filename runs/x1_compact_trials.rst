X0 to X3: trial floorplans of release 1.5
=========================================

Release 1.5 puts release 1.4's engine on a 1.6:1 outline of 193.536 by 120.96 um (``doc/compact.rst``).
Four arrangements were laid out and judged at placement, at the clock stage and at global route, each
from the data flow: X0 is release 1.0's arrangement unchanged, and X1 to X3 are three designed
arrangements in turn, each fixing what the one before it showed. Every trial is release 1.1's synthesis
(``build/eco1/synth``) with release 1.4's settings and the compact pins, built by
``make compact-layout COMPACT_VARIANT=NAME`` at eight threads from the settings files committed in
633491b (``compact_released``, ``compact_x1``, ``compact_x2`` and ``compact``). The trials were taken on
to the final stage because the flow takes about five minutes, but they were judged before routing.

Release 1.4's densities
-----------------------

The budget comes from release 1.4 rebuilt at run R10's commit 87d3f93 (its final DEF equal to the one that
the flattened ``lp.tcl`` builds). Density is the cells' area over the rows of each region, regions being
the PEs' fences, the channels between facing macro columns outside the fences, the interface strip and the
rest, as the floorplan check measures them.

=========================  ==========  ======  ======
Region of release 1.4      Rows (um2)  Placed  Routed
=========================  ==========  ======  ======
array (16 fences)          11,066      49.8%   51.3%
input channel              1,391       38.9%   43.0%
beside the cost table      431         62.2%   63.3%
bank 0's channel           1,391       25.8%   27.4%
bank 1's channel           1,391       28.8%   30.6%
interface strip            869         19.5%   21.8%
=========================  ==========  ======  ======

The fences' members grew from 5,468.2 to 5,640.2 um2 from placement to routing (1.03), and the PE array's
cells from 4,931 um2 synthesized to 5,597 um2 routed (1.135, ``runs/l1_power/lp.txt``); counted as the
fences' members, with the repair buffers that join them, 4,893.3 um2 grew to 5,640.2 um2 (1.153).
Outside the array the cells grew by 1.02 to 1.12, least in the densest region. The floorplan check takes
1.135 and 1.03 for the array and holds the other regions as read.

Results
-------

All four were placed and routed, and global routing ended without overflow in each. Slack is the flow's, at SS with propagated clocks from the clock stage on; "placed" densities are
the floorplan check's on the placed DEF, "routed" on the final one; the delete loop and hop are
``make pe-timing`` on the placed DEF with estimated parasitics and ideal clocks.

================================  ==========  ==========  ==========  ==========
Figure                            X0          X1          X2          X3
================================  ==========  ==========  ==========  ==========
array's fences (um2)              7,670.5     9,813.2     9,813.2     9,649.4
array at the floorplan            63.8%       49.9%       51.2%       52.0%
array placed, routed              72.1, 74.3  56.4, 59.8  58.2, 61.2  59.2, 61.3
densest other region, routed      62.2%       83.7%       70.3%       63.1%
setup after placement (ps)        +53.0       -31.5       +43.7       +40.8
worst delete loop placed (ps)     +52.8       -31.7       +43.5       +40.6
worst hop placed (ps)             +138.7      +39.7       +104.1      +128.1
clk insertion at SS (ps)          244 to 302  258 to 367  243 to 356  231 to 286
clk skew at SS (ps)               58.0        109.0       113.4       55.3
global-route spots at capacity+1  2           17          4           4
routed setup, FF hold (ps)        +43.0, 6.7  +18.9, 1.0  +32.0, 1.4  +44.3, 5.9
floorplan check                   FAIL        FAIL        FAIL        pass
================================  ==========  ==========  ==========  ==========

X0, release 1.0's arrangement
  The macros stand as released, which leaves the north band 33.75 um and the array 7,670.5 um2 of fences.
  The array's cells take 63.8% of them at the floorplan and 74.3% routed, against 26 to 48% in the
  channels, as review finding W1 foresaw. It routed and met timing in the flow, but the floorplan check
  rejects it for the array's density at the floorplan and on the placed DEF (finding W2), and
  ``make compact-floorplan-check-test`` keeps it as the check's bad input.

X1, the array in the boundary banks' channels
  The upper row starts with the full height of the band east of bank 1's channel (PE 0), the lower row
  runs east across bank 0's channel as one tall piece from 20 um up, and the chain ends down bank 1's
  channel to 20 um, so PE 15 sits beside the banks' pins. The array came to 56.4% placed, but setup after
  placement was -31.5 ps: before repair the worst path was 236.5 ps short, from PE 15's ``match_q`` through
  the score accumulator's adder to ``u_score_accumulator.column_q``. The accumulator, outside the fences,
  was placed at x 5.8 to 73 um (its mean 56.7 um) while PE 15 sat at x 159 to 175 um. The repair spent its
  sizing on that path and left the delete loops of PEs 9 and 13 short. The accumulator's logic also
  crowded the region beside the cost table (83.7% routed, 17 global-route spots at x 66 to 99 um).

  Fix: the score accumulator, which adds PE N-1's results in the same cycle, joins PE N-1's group with the
  gates that feed it alone (976 cells), and the PEs' shares of the fences follow their groups' cells.

X2, with the accumulator beside PE 15
  Placement came to +43.7 ps, but the clock stage to +9.6 ps with insertion up to 356.2 ps and 113 ps of
  skew, over the 350 ps limit. The late registers were PE 1's ``active_*`` set, at 356 ps: one of the
  cluster buffers behind PE 1's clock gate stood at (160.5, 20.0) um, below PE 15 at the foot of bank 1's
  channel, 86 um from its registers. The tree's buffers may not stand inside a fence, and the fences now
  filled the north band and two channels' mouths, so the legalizer moved the buffers to the nearest free
  rows; in release 1.4 the soft-blocked mouths under the lower row had held them. Adding each tree buffer
  to the group of the fence that it stood in, after the tree, found none inside a fence (the tree builder
  had already placed them outside), so that probe was dropped.

  Fix: a street of four rows (1.08 um) between the upper and lower rows, from the turn to bank 1's
  channel, outside the fences and under a soft blockage until the tree is built.

X3, release 1.5
  The street took 163 um2 from the fences. At the clock stage insertion fell to 231 to 286 ps with
  55.3 ps of skew (release 1.4: 272 to 345 ps, 73.1 ps), setup was +34.7 ps, and the routed layout came
  to +44.3 ps and 5.9 ps of FF hold in the flow. Every region stays under 65% routed: the array 61.3%,
  the region beside the cost table 63.1%, the channels 47 to 53%. The four global-route spots at
  capacity+1 lie at the foot of the bank channels beside the wrappers and at bank 0's mouth, and detailed
  routing ended with no violation.

The outline was fixed at 56 steps from these placements and global routes before the first routed run of
X3: the array already fills about 61% of its fences there, and 55 steps would take about 830 um2 more of
rows. The placed DEFs count 446 rows of 0.27 um from 0.27 to 120.69 um (release 1.4's: 478, from 0.27 to
129.33 um), as ``doc/compact.rst`` gives them (review finding W4).

Not run or left open
--------------------

- X0 to X2 were not taken through the sign-off command; their figures are the flow's.
- The trials' per-PE timing at placement is estimated from placement with ideal clocks.
- The density growths from placement to routing outside the array are release 1.4's only; X2 shows that
  without the street the tree's buffers can raise a region's density by 13 points.
- All four trials were built with the router's default timing of the inputs of a gate that carry one
  signal. The released arrangement (X3's settings) was laid out again with those inputs timed one by one
  (``c2_joint_inputs.rst``, run X4, then R12); X3's flow figures above are those of the first layout, R11's.
