Release 1.5: the compact derivative
===================================

Release 1.5 is the 800 MHz engine of release 1.4 on a smaller outline, for chip tops that want the engine
smaller: the accelerator carries it 32 times, so its outline is paid 32 times. Function, ports, pin sides,
pin order, clocks, constraints and targets are release 1.4's; the outline, the places of the pins and the
arrangement of the array are new. The chip top's tile pitch changes, so release 1.5 is a derivative, not a
drop-in for releases 1.0 to 1.4. This document is the specification of what differs; the rest of the
specification (``doc/specification.rst``) stands. The trials that chose the arrangement are recorded in
``runs/x1_compact_trials.rst`` and the plan's review findings are rows W1 to W4 of
``doc/design_review.rst``.

What is the same
----------------

- Function: release 1.1's RTL exactly, the copy that ``eco/eco1`` makes (``make eco-source``), and its
  synthesis (``make eco-synth``), which releases 1.2 and 1.4 use; no RTL, bench, model or vector changes.
  The placed netlist is proved equal to that RTL in CI, and the routed one by the sign-off command.
- Ports and the order of the pins along each edge: release 1.0's (``[frozen]`` keeps ``ports`` and
  ``pin_order`` against release 1.0's final DEF).
- Clocks and constraints: ``clk`` at 1.25 ns and ``axil_clk``, both modes (``func`` and ``shift``) as
  released, in ``constraints/phmm_engine.func.sdc`` and ``constraints/phmm_engine.shift.sdc``.
- Every target of the 800 MHz engine: the locked limits ``signoff/phmm_engine_compact.limits.toml`` are
  release 1.0's with the outline goal replaced; the configuration ``signoff/phmm_engine_compact.toml``
  adds release 1.4's goals (the logic's power ``power_mw - macro_power_mw`` at most 15.728 mW and the cell
  area at most 7,793.97 um2).
- The settings of the layout flow are release 1.4's (``flow/phmm_engine/lp.tcl``): its clock tree, its
  size and threshold recovery and its spare kits; ``flow/phmm_engine/compact.tcl`` reads them and changes
  only the outline, the pins, the arrangement of the array and the floorplan check's rules.

Outline
-------

The outline is a rectangle, exactly 1.6:1 east-west, on the project's outline grid: heights in steps of
2.16 um (eight rows of 0.27 um, and M4 tracks) and the width 1.6 times the height, which is always a
whole number of 0.432 um steps (1.6 x 2.16 um = 8 x 0.432 um), so the aspect ratio is exact. The locked
goal asks for a starting utilization of at least 60% of the frozen RTL's first synthesis, 6,230.3 um2 of
cells and 8,085.8 um2 of SRAMs, so the die may be at most 14,316.1 / 0.60 = 23,860 um2:

=============  ==================  ================  ===========
Height steps   Outline (um)        Area (um2)        Utilization
=============  ==================  ================  ===========
60 (1.0)       207.36 x 129.6      26,873.9          53.3%
57             196.992 x 123.12    24,253.7          59.0%
56             193.536 x 120.96    23,410.1          61.2%
55             190.08 x 118.8      22,581.5          63.4%
=============  ==================  ================  ===========

Release 1.5 takes 56 steps, the largest outline that the goal allows: 193.536 by 120.96 um, 23,410.1 um2,
61.2% of the frozen RTL's first synthesis (61.1% of release 1.1's, 6,217.1 um2 of cells, which is what the
floorplan report gives). In the kit's units it is 3,584 sites of 0.054 um by 448 row pitches of 0.27 um, of
which 446 hold rows (0.27 to 120.69 um), one pitch being left at the south and north edges so that no rail
lies on the die's edge; the core is 23,305.6 um2. Release 1.0's outline, given the same way, is 3,840 sites
by 480 row pitches, 478 of them rows. The outline was fixed from the trials' placements and global routes
before the first routed run (``runs/x1_compact_trials.rst``): the array already routes at about 61% of its
region on 56 steps, and 55 steps would take another 830 um2 of rows from it, so no smaller outline was
tried.

Pins
----

The pins keep release 1.0's sides and order: the stream input, the score output and AXI4-Lite on the west
edge, the scan ports on the south edge, and ``clk``, ``rst_n`` and ``axil_clk_phase`` at the northeast
corner. Release 1.0's table holds absolute places, which the smaller outline can't take (the northeast pins
would lie outside the die and four south pins under the read buffers' column), so
``flow/lib/pin_refit.py`` writes the compact table ``flow/phmm_engine/pins_compact.tcl`` from release 1.0's
(``make compact-pins``):

- the 272 west pins keep their heights (0.78 to 87.18 um, in release 1.0's order from south to north);
- the three northeast pins keep their distance from the east edge and move to the new north edge:
  ``axil_clk_phase`` at x 181.548, ``rst_n`` at 181.644 and ``clk`` at 181.74 um, at y 120.918 um;
- the 17 south pins keep their order, spread in proportion over 0.78 to 22.0 um on M5 tracks, at least two
  tracks apart, west of the read buffers' column and its halo (25.056 - 2 um): ``scan_in[0..4]`` from
  0.78 um, ``scan_out[0..7]`` from 8.124 um, ``scan_in[5..7]`` from 20.988 um and ``scan_en`` at 21.996 um.

The floorplan check holds the pins to their sides and to release 1.0's order on each edge, and the view
check compares the LEF's pins with release 1.1's by name, direction, layer, edge and order.

Floorplan
---------

The south band is release 1.0's rule unchanged: three macro pairs placed from the east edge westward, each
western column mirrored so that both columns' pins face a 20 um channel, 2 um halos, R0 or MY only. On the
compact outline the boundary banks stand at x 176.688 and 139.968 (bank 1) and 119.232 and 82.512 um
(bank 0), the cost table and haplotype SRAM at 61.776 um and the read buffers at 25.056 um, so the south
band leaves 10 um for the interface strip and 13.06 um for the array's turn west of the macros, and the
north band falls from 42.4 um to 33.75 um.

On that outline release 1.0's arrangement leaves the array 7,670 um2: its cells take 63.8% at the
floorplan and 72.1% placed (trial X0), while the channels stay at 26 to 43% (review finding W1). The array
therefore shares the channels of the two boundary banks, whose pins PE 0 reads and PE N-1 writes:

- The upper row starts with the full height of the north band east of bank 1's channel (PE 0, beside the
  clock entry) and runs west; the chain turns down west of the macros and back up, as released.
- The lower row runs east across bank 0's channel, where its region takes the channel's rows from 20 um up
  as one tall piece, and ends down bank 1's channel from the south band's top to 20 um, so that PE N-1
  sits beside bank 1's pins with the last PEs between the two banks.
- The rows of each boundary channel below 20 um, about 320 um2 each, stay outside the fences for the
  banks' own wrappers beside their pins. The input pair's channel keeps its soft blockage over the mouth
  and holds the loader, sequencer and parameter logic with the interface strip.
- The score accumulator, which adds PE N-1's results in the same cycle, joins PE N-1's group with the gates
  that feed it alone (976 cells), and the PEs' shares of the array's area follow the cells of their groups.
- A street of four rows (1.08 um) between the upper and lower rows, from the turn to bank 1's channel, is
  left outside the fences under a soft blockage: the clock tree's buffers may not stand inside a fence, and
  without the street the legalizer moved a cluster buffer of PE 1 86 um away (trial X2).

The floorplan script (``flow/phmm_engine/floorplan.tcl``) draws this from the settings
``array_channels``, ``array_channel_floor``, ``array_end_units`` and ``array_street_rows``, finding the
macros by role and the PEs' cells by their registers' names as before; with those settings empty it draws
release 1.0's arrangement, so releases 1.0 to 1.4 are unchanged.

Density budget
--------------

The budget comes from release 1.4's routed areas by unit (``runs/l1_power/lp.txt``) and its rebuild at
run R10's commit: the array's cells grow from 4,931 um2 synthesized to 5,597 um2 routed (1.135), and
from placement to routing by 1.03; the rest of the logic, the wrappers, the tree and the hold and repair
buffers outside the PEs take about 1,930 um2 routed with their taps. With the accumulator the array's
groups hold 5,021.5 um2 at the floorplan over 9,649 um2 of regions (52.0%, 59.1% routed at 1.135), which
leaves about 3,500 um2 of rows outside the array, which hold about 1,660 um2 of cells once routed (trial
X3). The floorplan check
(``checks/check_floorplan.py``) holds release 1.5 to:

- a utilization of at least 60% at the floorplan;
- the array's synthesized cells times 1.135 at most 62% of its regions;
- every region of the rows at most 65% on the placed DEF (the array's cells times 1.03) and on the routed
  DEF: the array, each channel outside the array, the interface strip and the rest; slivers under
  100 um2 between halos are listed only. Release 1.4's own routed regions reached 63.3% beside the cost
  table, and the same region of release 1.5 is its densest outside the array;
- release 1.0's pin order on each edge, the outline, the aspect ratio, the macros' orientation and grid,
  the channels (a shared channel has the array's region over its mouth instead of a soft blockage), the
  routing layers and the scan chains, as for every release.

``make compact-floorplan-check-test`` shows the check reject release 1.0's arrangement on the compact
outline (trial X0: the array's cells take 63.8% of its fences at the floorplan, 72.4% once grown by
1.135, and 72.1% placed) and a placed DEF with two scan pins exchanged.

Timing model
------------

Release 1.5 is the first layout whose flow sets ``inputs_one_by_one`` (``flow/phmm_engine/setup.tcl``).
Where one net drives two pins of a gate, as synthesis leaves it on an ``AO33x2`` of PE 14's worst insert
path and two ``AO32x1`` cells of PE 13's worst delete path, among others, the router's timer by default
adds a delay for the two inputs switching together; the sign-off command's timer times each input alone.
On release 1.5's first layout (run R11) that delay, up to 7.85 ps on one arc, put two of the 30 endpoints
that the correlation compares 6.6 and 6.9 ps below sign-off, against its 5 ps tolerance (run C2 in
``runs/c2_joint_inputs.rst``). With the setting, every layout stage, the hand-off views and the own
checks' timing sessions time such inputs one by one, as sign-off does, so the layout is closed against the
timing that signs it off. Releases 1.0 to 1.4 kept the router's default, with which they were built and
which passed their correlation. From the loader repair on, release 1.4 sets it too (its new synthesis put the
flow 8.0 ps below sign-off on a delete path with the default), releases 1.0 to 1.3 keep the default, and every
release's hand-off timing models are written with the inputs timed one by one (``doc/integration.rst``). ``tools/README.rst`` names the router's own
command behind the setting.
