Releases
========

Every release of ``phmm_engine`` is signed off by the machine's ``signoff`` command under its own
configuration in ``signoff/``, and only a configuration whose run ends SIGNOFF PASS is signed off. Each
figure below names the run and the commit that measured it. The runs are listed in ``runs/index.rst`` and
recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 10 26 40 24

   * - Release
     - Configuration
     - Design
     - Verdict
   * - 1.0
     - ``phmm_engine``
     - the 800 MHz engine, 207.36 by 129.6 um
     - PASS (R15; before the repair R4, RL1)
   * - 1.1
     - ``phmm_engine_eco1``
     - UNDERFLOW_COUNT added by a functional ECO on release 1.0
     - PASS (R15; before the repair R6, RL2)
   * - 1.2
     - ``phmm_engine_g7500``
     - the 937.5 MHz grade on release 1.0's outline and pins
     - PASS (R15; before the repair R8, RL3)
   * - 1.3
     - ``phmm_engine_g7500_eco2``
     - a metal-only change of the grade's register file
     - OPEN on one ``tool:`` row (R9 to R15), release run FAIL (RL4)
   * - 1.4
     - ``phmm_engine_lp``
     - the 800 MHz engine laid out afresh for the logic's power
     - PASS (R15, RL13)
   * - 1.5
     - ``phmm_engine_compact``
     - release 1.4's engine on a compact outline of 193.536 by 120.96 um
     - PASS (R15, RL14)
   * - 1.6
     - ``phmm_engine_sram6``
     - release 1.5 with each boundary bank in one 256x256 SRAM, six SRAMs
     - PASS (R15, RL15)

Loader repair
-------------

The loader repair (interface, sections "Core reset alone" and "Power-on") and the shift constraints that
leave ``scan_en`` free apply to every release, so every release was laid out again. Run R15, ``make
signoff RUN_NAME=R15 SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of 717176c, signed them off
(``runs/r15_signoff.rst``). Its figures replace those that the sections below give for the layouts before
the repair; those sections stay as the record of those layouts, whose views must not be used.

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off in R15
     - Setup at SS
     - Hold at FF, func and shift
     - Clock skew, sign-off
     - Placed cells, cell area
     - Own checks that failed
   * - 1.0
     - PASS, 29 checks
     - +60.3 ps
     - +3.6 and +3.6 ps
     - 58.8 ps
     - 53,426, 7,786.7 um2
     - none
   * - 1.1
     - PASS, 30 checks
     - +60.1 ps
     - +3.7 and +3.7 ps
     - 58.9 ps
     - 53,671, 7,819.4 um2
     - none
   * - 1.2
     - PASS, 29 checks
     - +46.1 ps
     - +8.9 and +8.9 ps
     - 57.2 ps
     - 56,113, 8,006.0 um2
     - correlation, 5.4 ps against 5 ps
   * - 1.3
     - OPEN on its ``tool:`` row, 29 checks passed
     - +46.1 ps
     - +8.9 and +8.9 ps
     - 57.2 ps
     - 56,113, 8,006.0 um2
     - correlation, 5.4 ps against 5 ps
   * - 1.4
     - PASS, 29 checks; RL13 PASS, 30
     - +50.4 ps
     - +3.5 and +3.5 ps
     - 63.7 ps
     - 51,509, 7,592.3 um2
     - none
   * - 1.5
     - PASS, 29 checks; RL14 PASS, 30
     - +36.3 ps
     - +0.3 and +0.3 ps
     - 61.2 ps
     - 52,184, 7,651.5 um2
     - none
   * - 1.6
     - PASS, 29 checks; RL15 PASS, 30
     - +27.8 ps
     - +8.4 and +8.4 ps
     - 62.2 ps
     - 50,658, 7,589.8 um2
     - none

What changed besides the RTL:

- Every layout is new, from a new synthesis. Release 1.0 places its pins from its own pin table, so the
  pins of every release are those of release 1.0 (or of release 1.5's table on the compact outline).
- Shift mode is timed with ``scan_en`` free, so every register behind a clock gate has a shift hold check
  (3,370 in release 1.0, 3,405 in releases 1.1 to 1.5, 4,125 in release 1.6); ``make shift-timing`` counts
  them on every layout. Worst shift hold from ``scan_en``: +26.3 to +49.4 ps.
- The timing models of every release are written with the inputs of a gate that carry one signal timed one
  by one, as a top's timer times them (``doc/integration.rst``).
- Release 1.4 is laid out with the router's timer timing such inputs one by one, as releases 1.5 and 1.6
  are; on the new synthesis its flow was 8.0 ps below sign-off with the default (trial T5).
- Release 1.3's patch plan re-drives pin A1 of the AOI21 in front of the write response's error term and
  takes both spares of kit 4, 10 nets rerouted; its own before-and-after comparison moved no worst endpoint
  and the changed registers' slack by at most 0.4 ps. The plan of the earlier layout is
  ``eco/eco2/spare_patch_r8.json``.
- The scan chains hold 1,157 or 1,158 flops in release 1.0, 1,162 or 1,163 in releases 1.1 to 1.5 and
  1,183 or 1,184 in release 1.6, in a new order: test patterns must be generated again from each new
  netlist.

Open or thin: the correlation miss of releases 1.2 and 1.3 (the flow pessimistic; trial T6, which would
have mended it, raised release 1.2's skew to 80.3 ps in the own clock check); release 1.3 OPEN; hold at
FF +0.3 ps in release 1.5 and +3.5 to +3.7 ps in releases 1.0, 1.1 and 1.4; release 1.5's clock-pin slew
at TT 60.0 ps, at its limit; no release run of releases 1.0 to 1.2 on the new layouts.

Release 1.0
-----------

Release 1.0 is the 800 MHz engine on an outline of 207.36 by 129.6 um, with eight SRAMs and 16 PEs.

.. figure:: images/phmm_engine_overview.png

   Floorplan of phmm_engine

The SRAMs stand in mirrored pairs along the south edge. The sixteen PEs are folded in a U above and beside
them, from PE 0 at the northeast corner to PE 15 below it. The clock enters at the northeast corner, the
stream, score and AXI4-Lite pins are on the west edge and the scan pins are on the south edge. The picture
is drawn by ``make final`` from the floorplan of run R4, and the routed layout is in
``doc/images/phmm_engine_routed.png``.

Release 1.0 gives the figures of commit d7a32c3. Run R4 was ``make signoff`` in a clean checkout of that
commit. It ended with ``SIGNOFF PASS phmm_engine: 29 passed``, and every one of the project's own checks
passed on the same layout. The release run RL1 was ``signoff run signoff/phmm_engine.toml --release`` on
R4's build and ended with ``SIGNOFF PASS phmm_engine: 30 passed``. Frozen, antenna, rebuilt and levels were
not applicable, and the record check passed against R4's figures. ``signoff/pending`` was empty at the
release, and nothing was open against a target. The figures on the SRAMs' timing, power and IR drop rest
on the kit's typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 22 40 16

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - Outline
     - 1.6:1 at 54%, fixed at RTL freeze
     - 207.36 by 129.6 um (1.6000:1) at 53.3%, 26,874 um2
     - R4, d7a32c3
   * - Core clock, setup at SS with 5% OCV and 38 ps uncertainty
     - 1.25 ns
     - +77.3 ps in sign-off (+84.9 ps on the worst delete loop)
     - R4, d7a32c3
   * - Hold at SS and FF, 8 ps uncertainty
     - met
     - +11.1 ps at SS and +3.0 ps at FF functional, +0.6 ps at FF in scan shift (``rst_n`` into its synchronizer)
     - R4, d7a32c3
   * - Delete loop of every PE, setup and hold at SS and FF
     - met, no exception
     - worst setup +84.9 ps at SS (PE 6) and +589.4 ps at FF (PE 11), worst hold +56.5 ps at SS and +19.2 ps at FF (PE 6), no exception on any PE path
     - R4, d7a32c3
   * - Clock insertion delay
     - 350 ps (clk), 420 ps (axil_clk)
     - 276 to 326 ps (clk) and 297 to 299 ps (axil_clk) at SS, 161 to 199 ps and 178 to 180 ps at FF
     - R4, d7a32c3
   * - Clock skew
     - 80 ps
     - 44.6 ps in sign-off, 49.5 ps at SS and 37.9 ps at FF over every sink
     - R4, d7a32c3
   * - Cycle bound ceil(R/N)(H+3N+8)
     - at most 100%
     - 91.4% on the workload run
     - R4, d7a32c3
   * - Placed cells
     - about 50,000 (sign-off bar 1.5 times the plan)
     - 53,266, with 44,657 at synthesis
     - R4, d7a32c3
   * - SLVT share
     - at most 28% of cells
     - 1.50% (797 cells)
     - R4, d7a32c3
   * - Static IR drop
     - 3% a rail
     - 0.97% on VDD, 0.89% on VSS (estimate, SRAM power as specified)
     - R4, d7a32c3
   * - Scan
     - 8 chains, shift at 100 MHz
     - 8 chains of 1,157 or 1,158 flops, each shifts its pattern through
     - R4, d7a32c3
   * - DRC
     - no class of error beyond a stock block's
     - 0 markers beyond a stock block's
     - R4, d7a32c3
   * - LVS
     - clean
     - clean (metal traced to the cells' pins, SRAMs as black boxes)
     - R4, d7a32c3
   * - Coverage
     - 90% of lines and branches
     - 100% of lines, 99.8% of branches
     - R4, d7a32c3
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 20 of 20
     - R4, d7a32c3
   * - Design faults of the review
     - each caught
     - 7 of 7
     - R4, d7a32c3
   * - Flow against sign-off
     - within about 5 ps
     - within 1.5 ps on the ten worst setup endpoints at SS and ten worst hold endpoints at SS and FF
     - R4, d7a32c3

Run R4 and the runs before it are recorded in ``runs/``. The per-PE table is the timing report
``doc/timing_pe.rst``, and chip integration is described in ``doc/integration.rst``. The RTL is frozen at
db00764 with 16 PEs, and the outline with it (``doc/specification.rst``, section "RTL freeze").

Known limits of the sign-off, none of which is a missed target:

- The SRAM views are typical only, so every SRAM figure is an estimate, with a 10% derate on their delays
  and check times.
- The sign-off DRC runs the kit's deck on 55 of the die's 273 windows, which the command draws, and judges
  only rules that stock blocks keep.
- LVS traces the metal of the GDS to the cells' pins, because ASAP7 has no device-level deck.
- Placed cells are 53,266 against the planned "about 50,000".
- Hold at FF has 0.6 ps beyond the 8 ps uncertainty in scan shift and 3.0 ps in the functional mode.
- The timing models' clock-to-output arcs do not carry the block's 5% derate, so the top must apply it, as
  the integration notes say.

Release 1.1
-----------

Release 1.1 adds one register to release 1.0, UNDERFLOW_COUNT at offset 0x01C. It counts the score words
whose pair was well formed and scored with a valid table and whose score is 0xFFFF, so the host can tell
how many of its all-ones scores were underflows rather than errors. Nothing else that the chip top sees
changes. The ports, pins, outline, macros and power grid are release 1.0's. The change was reviewed before
its RTL was written (rows U1 to U8 of ``doc/design_review.rst``).

The release is made as a functional ECO on release 1.0's final database. ``rtl/`` and the other released
sources stay as released. The 1.1 RTL, testbench, model, vectors and documents are the patches of
``eco/eco1``, which ``make eco-source`` applies to a copy in ``build/eco1/src``. The ECO stage synthesizes
that copy and proves its plan of the changed cones against the released final netlist. It then adds the
new cones to the routed database, removes the gates left without a load, places only new cells with every
released cell locked, clocks the new flops from their neighbours' clock leaves, stitches them into the
eight scan chains and routes only the touched nets (``runs/e3_functional_eco.rst``). ``make signoff``
builds and signs off release 1.0 and then the ECO under ``signoff/phmm_engine_eco1.toml``, which includes
the same locked limits and freezes the ports, pins, pin order, outline, placement and clock tree against
release 1.0's final layout.

.. figure:: images/phmm_engine_eco1_changes.png

   Cells that the ECO added and removed

The picture is drawn by ``make eco-layout`` from run R6. It shows the cells that the ECO added in red, the
flops it added in orange and the cells it removed in blue, over the cells it kept in grey. Almost all of
them sit in the register file beside the west pins.

Run R6 was ``make signoff`` in a clean checkout of commit 2677744. It ended with ``SIGNOFF PASS
phmm_engine: 29 passed`` and ``SIGNOFF PASS phmm_engine_eco1: 30 passed``. Every one of the project's own
checks passed on release 1.0's layout. On the ECO's layout all passed but the per-PE table, whose output
folder no clean build made, so ``make`` ended with an error. After the fix (commit ae13291), run R6b
(``make eco-checks`` on R6's build) passed every own check on the ECO's layout and exited 0
(``runs/r6_signoff.rst``). The release run RL2 of the ECO configuration was ``signoff run
signoff/phmm_engine_eco1.toml --release`` on R6's build. It ended with ``SIGNOFF PASS phmm_engine_eco1: 31
passed``, with antenna, rebuilt and levels not applicable and the record check passing against R6's
figures. Run R7 was ``make signoff`` in a clean checkout of the release's code with R6's record. It ended
with SIGNOFF PASS for both configurations and every own check passing, and ``make`` exited 0.
``signoff/pending`` was empty at the release. The figures of release 1.0 above are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 22 40 16

   * - Target
     - Limit
     - Release 1.1
     - Run, commit
   * - Outline, pins, macros, power grid
     - as release 1.0
     - unchanged (frozen check: ports, pins, pin order, outline)
     - R6, 2677744
   * - Released cells
     - none moved
     - 0 moved, 0 resized, 110 removed (gates left without a load)
     - R6, 2677744
   * - Cells added
     - at most 449, from the patched synthesis
     - 390 (337 gates and 39 flops of the new cones, 10 repair and 4 hold buffers)
     - R6, 2677744
   * - Nets rerouted
     - at most 898
     - 803
     - R6, 2677744
   * - Equivalence
     - the final netlist equals the patched RTL's synthesis
     - proved
     - R6, 2677744
   * - Core clock, setup at SS
     - 1.25 ns
     - +77.3 ps
     - R6, 2677744
   * - Hold at SS and FF
     - met
     - +26.6 ps at SS and +3.8 ps at FF functional, +0.4 ps at FF in scan shift (``rst_n`` into its synchronizer)
     - R6, 2677744
   * - Delete loop of every PE
     - met, no exception
     - worst setup +84.8 ps at SS (PE 6), worst hold +19.1 ps at FF (PE 6)
     - R6b on R6's layout, 2677744
   * - Clock insertion delay
     - 350 ps (clk), 420 ps (axil_clk)
     - 276 to 326 ps (clk) and 300 to 305 ps (axil_clk) at SS
     - R6, 2677744
   * - Clock skew
     - 80 ps
     - 44.6 ps in sign-off
     - R6, 2677744
   * - Cycle bound
     - at most 100%
     - 91.4% on the workload run
     - R6, 2677744
   * - Placed cells
     - about 50,000
     - 53,546
     - R6, 2677744
   * - SLVT share
     - at most 28%
     - 1.49% (800 cells)
     - R6, 2677744
   * - Static IR drop
     - 3% a rail
     - 0.97% on VDD (estimate)
     - R6, 2677744
   * - Power on the workload
     - -
     - 55.0 mW (54.9 mW in release 1.0), estimate
     - R6, 2677744
   * - Scan
     - 8 chains
     - 8 chains of 1,162 flops, each shifts its pattern through
     - R6, 2677744
   * - DRC, LVS
     - as release 1.0
     - 0 markers beyond a stock block's, LVS clean
     - R6, 2677744
   * - Coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - 100% of lines, 99.8% of branches; 30 of 30, 20 of 20
     - R6, 2677744
   * - Faults of the change
     - each caught
     - 2 of 2 (``u1_error_underflow``, ``u2_spare_mark``)
     - R6, 2677744

``make eco-layout`` writes the hand-off views of release 1.1 from the ECO's routed database to
``build/eco1/views/``, in the form and under the names of release 1.0's (``doc/integration.rst``, section
"Release 1.1"). The per-PE table of release 1.1 is ``doc/timing_pe_1_1.rst``, a copy of the one that run
R6b wrote to ``build/eco1/layout/reports/timing_pe.rst``.

Open or thin in release 1.1, beside the limits of release 1.0 above:

- Hold at FF in scan shift has 0.4 ps beyond the 8 ps uncertainty (0.6 ps in release 1.0), because the new
  flops moved the mean clock arrival from which the reset input's budget counts.
- The system testbench does not reach the saturation of UNDERFLOW_COUNT, because that takes 2^32 - 1
  underflow words. Since release 1.2 the own unit test ``make regfile-saturation`` forces each of the four
  counters near all ones and checks that it saturates, holds and clears. Its self-test sees a wrapping and
  an unclearable counter fail. The mutant draw held no mutant in the new counter logic, so the two faults
  of the change remain the evidence of the system testbench there.
- Release 1.0's testbench counts the divided clock's edges from the first cycle at power-on, before the
  divider has locked. Its gate simulations passed from their random starts, but the 1.1 netlists failed
  from one (run R5). The 1.1 bench counts from the fifth cycle, and release 1.0's bench keeps the
  weakness.

Release 1.2
-----------

Release 1.2 adds a second grade of the block, ``phmm_engine_g7500``, for the 937.5 MHz core clock of an
LPDDR5X-7500 memory system. It has release 1.1's function, which is the copy that ``make eco-source``
writes, with 16 PEs and the same SRAMs, cycle behaviour and register map. It is synthesized and laid out
afresh at 1.0666 ns on the outline, pins and pin order of the 800 MHz grade, so that the chip top can take
either grade (``doc/grade_g7500.rst``). It carries 553 spare gates in 79 kits for later metal-only ECOs,
and these are the only cells outside the function. Releases 1.0 and 1.1 are unchanged. Their final DEFs
rebuild byte for byte, and ``make signoff`` signs them off before the grade. The plan of the grade was
reviewed before it was filed (rows G1 to G5 of ``doc/design_review.rst``).

.. figure:: images/phmm_engine_g7500_overview.png

   Floorplan of the 937.5 MHz grade

The grade keeps release 1.0's floorplan, with the same SRAM places, PE regions and channels, and its pins
are placed from release 1.0's final layout (``flow/phmm_engine/pins_release_1_0.tcl``). The picture is
drawn by ``make grade-layout`` from run R8, and the routed layout is in
``doc/images/phmm_engine_g7500_routed.png``.

The trial T1, release 1.0's flow with the grade's synthesis, met setup by 34 ps after routing, so no RTL
change was needed. Closure then took the pins of the 800 MHz grade and placed the spare cells over every
PE and unit. It also made the routed stage repair every end with less than 6 ps of hold beyond the
uncertainty, which the final layout did not need (``runs/g1_grade_trial.rst``,
``runs/g2_grade_closure.rst``).

Run R8 was ``make signoff`` in a clean checkout of commit 2fb707e. It built and signed off all three
configurations and ran every own check on all three layouts. It ended with ``SIGNOFF PASS phmm_engine: 29
passed``, ``SIGNOFF PASS phmm_engine_eco1: 30 passed`` and ``SIGNOFF PASS phmm_engine_g7500: 29 passed``.
The record check was not applicable, because R8 wrote ``runs/signoff.csv``. The grade's faults check was
not applicable either, because the grade lists no fault of its own. Its RTL is release 1.1's, whose two
faults the ECO configuration carries. The record is in ``runs/r8_signoff.rst``. The release run RL3 was
``signoff run signoff/phmm_engine_g7500.toml --release`` on R8's build. It ended with ``SIGNOFF PASS
phmm_engine_g7500: 30 passed``, with antenna, rebuilt, levels and faults not applicable and the record check
passing against R8's figures (16 of 16). ``signoff/pending`` was empty at the release. The figures of
releases 1.0 and 1.1 above are unchanged, and R8 repeated them.

.. list-table::
   :header-rows: 1
   :widths: 22 22 40 16

   * - Target
     - Limit
     - 937.5 MHz grade
     - Run, commit
   * - Outline, ports, pins, pin order
     - the 800 MHz grade's
     - equal (frozen check against release 1.0's final DEF; LEF outline and all 292 pins equal to release 1.1's)
     - R8, 2fb707e
   * - Core clock, setup at SS with 5% OCV and 38 ps uncertainty
     - 1.0666 ns
     - +47.5 ps in sign-off (+47.3 ps on the worst delete loop, PE 7)
     - R8, 2fb707e
   * - AXI4-Lite ports against ``axil_clk`` (2.1332 ns)
     - 1,250 ps both ways
     - met, +480 ps in and +470 ps out at SS by the path classes
     - R8, 2fb707e
   * - Hold at FF, 8 ps uncertainty
     - met, aim 5 ps beyond
     - +7.9 ps functional, +8.0 ps in scan shift; +19.7 ps at SS
     - R8, 2fb707e
   * - Delete loop of every PE, setup and hold at SS and FF
     - met, no exception
     - worst setup +47.3 ps at SS (PE 7), worst hold +33.4 ps at FF (PE 2), no exception on any PE path
     - R8, 2fb707e
   * - Clock insertion delay
     - 350 ps (clk), 420 ps (axil_clk)
     - 267 to 333 ps (clk) and 294 to 296 ps (axil_clk) at SS, 154 to 206 ps (clk) at FF
     - R8, 2fb707e
   * - Clock skew
     - 80 ps
     - 58.3 ps in sign-off, 66.1 ps at SS and 52.2 ps at FF over every sink
     - R8, 2fb707e
   * - Cycle bound
     - at most 100%
     - 91.4% on the workload run at 1.0666 ns
     - R8, 2fb707e
   * - Placed cells
     - about 50,000 (the sign-off setting is 100,000, twice the planned size)
     - 56,844, with 46,259 at synthesis
     - R8, 2fb707e
   * - Spare cells
     - about 1%, spread over every PE and unit
     - 553 gates in 79 kits (0.97%), every PE and unit holds some, no functional cell more than 17.6 um from one
     - R8, 2fb707e
   * - SLVT share
     - at most 28% of cells
     - 2.46% (1,396 cells)
     - R8, 2fb707e
   * - Static IR drop
     - 3% a rail, SRAM power times 937.5/800
     - 1.14% on VDD, 1.05% on VSS (estimate)
     - R8, 2fb707e
   * - Power on the workload
     - -
     - 64.8 mW, estimate
     - R8, 2fb707e
   * - Scan
     - 8 chains, shift at 100 MHz
     - 8 chains of 1,162 functional flops, each shifts its pattern through
     - R8, 2fb707e
   * - DRC, LVS
     - no class of error beyond a stock block's; clean
     - 0 markers beyond a stock block's; clean (metal traced, SRAMs as black boxes)
     - R8, 2fb707e
   * - Coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - 100% of lines, 99.8% of branches; 30 of 30, 20 of 20
     - R8, 2fb707e
   * - Flow against sign-off
     - within about 5 ps
     - within 3.4 ps on the 30 endpoints compared
     - R8, 2fb707e

``make grade-layout`` writes the grade's hand-off views to ``build/g7500/views/``, in the form and under
the names of release 1.0's (``doc/integration.rst``, section "The 937.5 MHz grade"). Its per-PE table is
``doc/timing_pe_g7500.rst``, a copy of the one that R9b wrote to
``build/g7500/layout/reports/timing_pe.rst``. It equals R8's table but for the run and commit it names.

Open or thin in release 1.2, none of which misses a target:

- The spare kits hold no flop. A flop whose clock pin is tied is an unclocked register, which the sign-off
  command's constrained check refuses, and one on the clock tree would load it. A metal-only ECO that
  needs a new register therefore has no spare to take it.
- The grade's tightest margins are hold at FF (7.9 ps beyond the uncertainty) and the clock tree, with
  insertion up to 333 ps against 350 ps and skew 66.1 ps over every sink against 80 ps. The sign-off
  command's notes on closing ASAP7 designs (section "asap7, at 20,000 cells and more") report hold inside
  a block 4 to 6 ps worse when a top times it flat.
- The path classes of the plan time the functional constraints only. The shift mode is judged by sign-off.
- Placed cells are 56,844 against the planned "about 50,000" (53,546 in release 1.1). Synthesis at the
  shorter period adds 1,735 cells, and hold repair, spare and tie cells add most of the rest.
- Everything open for release 1.0 stays. SRAM figures are estimates, DRC samples windows as the command
  draws them, LVS traces metal only, and the timing models' clock-to-output arcs lack the 5% derate.
- The register-file unit test drives the module's clocks and events from its own testbench and forces each
  counter near all ones, so only the last increments are real.

Release 1.3
-----------

Release 1.3 changes the register file of the 937.5 MHz grade in metal alone, on two of its spare gates,
because the grade's base layers are now treated as taped out. A write to ID or CONFIG answers SLVERR and is
ignored, so a driver that writes one by mistake sees the error. CONFIG[15:8] reads the revision 0x01, so a
driver can tell release 1.3 from the earlier ones, which read zero there. The 800 MHz grade keeps release
1.1's register file, and releases 1.0 to 1.2 are unchanged and signed off again. The RTL, bench, document
and fault changes are patches in ``eco/eco2`` over release 1.1's copy (``make eco2-source`` writes them to
``build/g7500_eco2/src``), and the 1.3 interface is the interface with both patch sets. The change and its
plan were reviewed before the RTL was written (rows C1 to C6 and M1 to M5 of ``doc/design_review.rst``).

.. figure:: images/phmm_engine_g7500_eco2_changes.png

   The change over the grade's layout

The patch is written by function on named nets of release 1.2's final netlist
(``eco/eco2/spare_patch.json``). An AO22 of kit 4 makes the write error "not mapped, or address bits [4:3]
zero", and an OAI21 of kit 75 selects read-data bit 8 for ID or CONFIG out of reset. Each reused net was
checked over every state of its registers, and the patched netlist was proved equal to the patched RTL's
synthesis before routing. The 11 nets that the patch touches were routed in a scratch session with every
other net held and spliced into the patched DEF, so every cell, the clock tree and every other wire are
release 1.2's (``runs/k1_metal_eco.rst``). The picture shows the two spares used (magenta) and the nets
rerouted, with the layers they took.

Masks V1, M2, V2, M3, V3 and M4 change. The spares' pins are on M1 and the router reaches them from M2,
and two reused nets (a branch of the AXI4-Lite reset tree and the ID select) had M4 wires that were routed
again. M1, V0 and every mask from V4 up, M8, M9 and their vias included, are release 1.2's, and ``make
eco2-masks`` compares the merged masks of both GDS files to show it. Two of 553 spare gates are used
(``spare_4_ao22``, ``spare_75_oai21``), and 551 are left in the 79 kits.

Run R9 was ``make signoff`` with ``--record`` on a clean clone of 704fe38 (``runs/r9_signoff.rst``). It
built all four configurations from committed files and signed off releases 1.0, 1.1 and 1.2 again
(SIGNOFF PASS, their figures unchanged). Release 1.3 ended SIGNOFF OPEN with 29 checks passed. Its one
open item is the frozen check's M1 item, a ``tool:`` row of ``signoff/pending`` (see the open items
below). The release run RL4 was ``signoff run signoff/phmm_engine_g7500_eco2.toml --release`` on R9's
build at e03c94c. It ended ``SIGNOFF FAIL ... failed: frozen`` with 30 checks passed, because a release
run allows no open item, so release 1.3 is not signed off. Every own check passed on all four layouts in
R9, and again on the grade and release 1.3 in R9b, whose per-PE tables name the commit checked out.

.. list-table::
   :header-rows: 1
   :widths: 22 22 40 16

   * - Target
     - Limit
     - Release 1.3
     - Run, commit
   * - Cells and places, fill, taps and ties included
     - release 1.2's (metal only)
     - 0 added, removed, resized or moved; frozen base layers, ports, pins, pin order, outline and clock tree equal to release 1.2's final DEF
     - R9, 704fe38
   * - Nets rerouted
     - at most 11, from the plan
     - 11
     - R9, 704fe38
   * - Masks
     - M1, M8, M9, their vias and every layer above the patch's highest held
     - V1, M2, V2, M3, V3 and M4 changed; V0, M1 and V4 to V9, M5 to M9 equal to release 1.2's by the mask comparison; the sign-off command's M1 item open (see below)
     - R9, 704fe38
   * - Equivalence
     - the plan equals the patched RTL's synthesis before routing; the final netlist equals the 1.3 RTL
     - proved before routing; equiv and rtl pass
     - R9, 704fe38
   * - Core clock, setup at SS with 5% OCV and 38 ps uncertainty
     - 1.0666 ns
     - +47.5 ps in sign-off, as release 1.2
     - R9, 704fe38
   * - Changed registers on ``axil_clk`` (2.1332 ns)
     - setup at SS, hold at FF
     - ``bresp_error_q`` +1,755.8 ps setup, +39.1 ps hold (46.0 before); ``rdata_q[8]`` +1,540.8 ps, +27.3 ps (open extractor)
     - R9, 704fe38
   * - Hold at FF, 8 ps uncertainty
     - met, aim 5 ps beyond
     - +7.9 ps functional, +8.0 ps in scan shift; +19.7 ps at SS
     - R9, 704fe38
   * - Delete loop of every PE
     - met, no exception
     - worst setup +47.3 ps at SS (PE 7), worst hold +33.4 ps at FF (PE 2)
     - R9b on R9's layout, e03c94c
   * - Clock insertion delay
     - 350 ps (clk), 420 ps (axil_clk)
     - 267 to 333 ps (clk) and 294 to 296 ps (axil_clk) at SS
     - R9, 704fe38
   * - Clock skew
     - 80 ps
     - 58.3 ps in sign-off
     - R9, 704fe38
   * - Cycle bound
     - at most 100%
     - 91.4% on the workload run
     - R9, 704fe38
   * - Placed cells
     - about 50,000
     - 56,844
     - R9, 704fe38
   * - Spare cells
     - -
     - 2 of 553 used, 551 free, no functional cell more than 17.6 um from a free spare gate
     - R9, 704fe38
   * - SLVT share
     - at most 28%
     - 2.46% (1,396 cells)
     - R9, 704fe38
   * - Static IR drop
     - 3% a rail
     - 1.14% on VDD (estimate)
     - R9, 704fe38
   * - Power on the workload
     - -
     - 64.8 mW, estimate
     - R9, 704fe38
   * - Scan
     - 8 chains, shift at 100 MHz
     - 8 chains of 1,162 flops in release 1.2's order, each shifts its pattern through
     - R9, 704fe38
   * - DRC, LVS
     - no class of error beyond a stock block's; clean
     - 0 markers beyond a stock block's; clean (metal traced, SRAMs as black boxes)
     - R9, 704fe38
   * - Coverage, mutants, faults
     - 90% of lines and branches; mutants; faults of the change
     - 100% of lines, 99.8% of branches; 100% of mutants and of control mutants killed; 5 of 5 faults caught, 6 of 6 with f6 in F2, 7 of 7 with f7 in F3
     - R9, 704fe38; F2, 0cd6f63; F3, 4da7b8a

``make eco2-layout`` writes the hand-off views to ``build/g7500_eco2/views/`` under release 1.2's names,
with ``manifest.txt``, which gives the release and each file's checksum and says whether the file equals
release 1.2's (``doc/integration.rst``, section "Release 1.3"). Its per-PE table is
``doc/timing_pe_g7500_eco2.rst``, a copy of the one that R9b wrote to
``build/g7500_eco2/layout/reports/timing_pe.rst``.

Open or thin in release 1.3:

- The sign-off command's frozen check fails its M1 item on every new V1 via, because it files a via under
  its bottom layer, although the via's M1 enclosure lies on the cell's own pin and the merged M1 mask is
  unchanged. No metal-only change of these spares can pass that item, since their pins are on M1. The item
  is a ``tool:`` row of ``signoff/pending``, and ``make eco2-masks`` stands in for it. The change's
  sign-off therefore ends OPEN, not PASS, and its ``--release`` run cannot pass while the row is open.
- M4 and V3 change as well as V1 to M3, because a reused net is routed whole. A route that adds only a
  branch to a held net would keep them, but the router cannot end a route on a held wire.
- The checks of a write cut by an AXI4-Lite reset (no response raised but the right one, and none after
  the reset) were seen to fail on fault ``f7_response_kept_over_reset`` (run F3, added with release 1.4).
  The check of a write to ID as the first access after the reset was seen to fail on fault
  ``f6_read_only_after_first_write`` (run F2). Both faults came after R9 and RL4, whose faults check ran
  five faults. F3 ran all seven (the faults check alone, on R9's build), and R10 ran them again.
- The spare kits hold no flop, kit 4 has no free AO22 any more and kit 75 no free OAI21.
- Everything open for release 1.2 stays.

Release 1.4
-----------

Release 1.4 lays the 800 MHz engine out afresh for the logic's power, as a drop-in for release 1.1. It
keeps the RTL (release 1.1's copy, proved equal to the netlist), the ports, pins, pin order, outline,
constraints and timing targets, and takes release 1.2's spare kits. The chip top carries the engine 32
times. On the released workload the logic of each engine now draws 15.44 mW instead of 17.48 mW at the
sign-off command's power corner, 11.6% less, so each engine draws 52.93 mW instead of 54.96 mW (2.0 mW
less, 65 mW over 32, in run R10). The SRAMs' 37.5 mW are unchanged. That figure is their Liberty power,
nearly all of it their clock pins on every edge, with the specification's 19.2 mW allowance. The plan was
reviewed before it was filed (rows P1 to P5 of ``doc/design_review.rst``), and releases 1.0 to 1.3 are
unchanged.

.. figure:: images/phmm_engine_lp_routed.png

   Routed layout of release 1.4

The power record (``runs/l1_power_record.rst``) measured release 1.1 by group and by cell purpose. It laid
out a baseline with the released settings (17.53 mW of logic, +0.06 mW from the relayout alone) and
correlated the flow's own estimate with the sign-off command. The estimate runs the workload on the netlist
of the stage being judged (``make lp-estimate``), and it came within 0.06% on the final layout and 1.9%
high at the clock stage. Three attempts, each aimed at dynamic power at the typical corner, took the logic
there.

.. list-table::
   :header-rows: 1
   :widths: 10 65 25

   * - Attempt
     - Change
     - Saving by the flow's estimate at the clock stage
   * - A1
     - The clock tree's cells. Small buffers (BUFx4f) drive the registers' clusters and BUFx12 is kept in
       the trunk, because a tree of small cells throughout came to 406 ps of insertion against 350 ps.
     - -1.1 mW
   * - A2
     - Size and threshold recovery on the paths with slack, keeping 30 ps of setup slack. RVT cells are
       allowed, because their internal power at the typical corner is lower.
     - -0.7 mW, with fewer than half the hold buffers
   * - A3
     - Clusters of up to 32 registers instead of 16.
     - -0.5 mW

A3's first layout broke the sign-off command's limit of 60 ps on the registers' clock edges at TT (83.5 ps,
run L4). The clock stage now aims the tree's slew and takes a cluster's buffer a size up while its edge is
slow (116 buffers in R10), for about 0.2 mW. A kit of spare gates also goes amid any PE that release 1.2's
grid rule leaves without one (PE 8 here), so that every PE's region holds one. The floorplan, pins and
SRAM places are release 1.0's. The picture is drawn by ``make lp-layout`` in run R10, and the floorplan is
in ``doc/images/phmm_engine_lp_overview.png``.

Ideas that need RTL are left for a later release, with their estimates in the power record. Gating each
SRAM's clock by its enable would save about 15 mW of the SRAMs' own power on this workload, where the
enables are high 0 to 28% of the time. Gating the PEs in a strip's last rows would save about 0.8 mW.

Run R10 was ``make signoff RUN_NAME=R10 SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of 87d3f93
(``runs/r10_signoff.rst``, 115 minutes). It built all five configurations from committed files and signed
off releases 1.0, 1.1 and 1.2 again with their figures unchanged (``SIGNOFF PASS``, 29, 30 and 29 checks).
It gave release 1.3 ``SIGNOFF OPEN`` on its one ``tool:`` row as in R9 (29 passed, its seven faults
caught), and ended ``SIGNOFF PASS phmm_engine_lp: 29 passed`` for release 1.4, with every own check
passing on all five layouts. Its last step, the release run RL5 (``signoff run signoff/phmm_engine_lp.toml
--release``), ended ``SIGNOFF PASS phmm_engine_lp: 30 passed``, the record check passing against R10's
figures. Release 1.4 is signed off. The path classes of its layout came from R10b, run on R10's build
after R10.

.. list-table::
   :header-rows: 1
   :widths: 22 22 40 16

   * - Target
     - Limit
     - Release 1.4
     - Run, commit
   * - Function
     - release 1.1's RTL
     - equiv and rtl pass; placed netlist proved equal in CI
     - R10, 87d3f93
   * - Outline, ports, pins, pin order
     - release 1.1's
     - equal (frozen check against release 1.0's final DEF; view check: LEF outline and 292 pins equal to release 1.1's)
     - R10, 87d3f93
   * - Logic power on the workload (``power_mw - macro_power_mw``)
     - at most 15.728 mW (90% of release 1.1's 17.476 mW in R9)
     - 15.442 mW (power_mw 52.927 mW, of which 37.485 mW the SRAMs); 15.432 mW by the flow's estimate
     - R10, 87d3f93
   * - Cell area
     - at most 7,793.97 um2 (release 1.1's)
     - 7,504.9 um2, spare kits included
     - R10, 87d3f93
   * - Core clock, setup at SS with 5% OCV and 38 ps uncertainty
     - 1.25 ns
     - +48.4 ps
     - R10, 87d3f93
   * - Hold at FF, 8 ps uncertainty, margin of repair as released
     - met in both modes
     - +7.9 ps functional, +7.9 ps in scan shift; +26.5 ps at SS
     - R10, 87d3f93
   * - Delete loop of every PE
     - met, no exception
     - worst setup +45.9 ps at SS (PE 7), worst hold +40.0 ps at FF (PE 4), no exception on any PE path
     - R10, 87d3f93
   * - Clock insertion delay
     - 350 ps (clk), 420 ps (axil_clk)
     - 276.3 to 346.5 ps (clk) and 289.9 to 296.8 ps (axil_clk) at SS, 162.3 to 215.1 ps (clk) at FF
     - R10, 87d3f93
   * - Clock skew
     - 80 ps
     - 63.1 ps in sign-off, 70.3 ps at SS and 52.9 ps at FF over every sink
     - R10, 87d3f93
   * - Clock-pin slew at TT
     - 60 ps (the command's ASAP7 bar)
     - 53.6 ps (release 1.1: 40.1 ps)
     - R10, 87d3f93
   * - Cycle bound
     - at most 100%
     - 91.4% on the workload run
     - R10, 87d3f93
   * - Placed cells
     - about 50,000
     - 50,627, of which 640 spare gates and ties (release 1.1: 53,546)
     - R10, 87d3f93
   * - SLVT share
     - at most 28%
     - 4.43% (2,241 cells); 66.9% RVT, 28.7% LVT
     - R10, 87d3f93
   * - Leakage at SS (not in the goal)
     - -
     - 0.302 mW of logic, against 0.652 mW for release 1.1 (the flow's estimate at SS on R10's final DEF)
     - R10's layout, 87d3f93
   * - Static IR drop
     - 3% a rail
     - 0.91% on VDD (estimate)
     - R10, 87d3f93
   * - Scan
     - 8 chains, shift at 100 MHz
     - 8 chains of 1,162 flops, each shifts its pattern through
     - R10, 87d3f93
   * - Spare cells
     - release 1.2's kits
     - 560 gates in 80 kits, the 79 of the grid and units and one amid PE 8; every PE and unit holds some, no functional cell more than 17.6 um from one
     - R10, 87d3f93
   * - DRC, LVS
     - no class of error beyond a stock block's; clean
     - 0 markers beyond a stock block's; clean (metal traced, SRAMs as black boxes)
     - R10, 87d3f93
   * - Coverage, mutants
     - 90%; mutants
     - 100% of lines, 99.8% of branches; 100% of mutants and control mutants
     - R10, 87d3f93
   * - Flow against sign-off
     - within 5 ps
     - within 2.4 ps on the 30 endpoints compared
     - R10, 87d3f93

``make lp-layout`` writes the hand-off views to ``build/lp/views/`` (``doc/integration.rst``, section
"Release 1.4", with its power by group against release 1.1's). Its per-PE table is
``doc/timing_pe_lp.rst``, a copy of the one that R10 wrote to ``build/lp/layout/reports/timing_pe.rst``.

Open or thin in release 1.4:

- The clock tree's margins are thin. Insertion reaches 346.5 ps against 350 ps, set by the registers
  behind PE 5's clock gate, and clock-pin slew is 53.6 ps against 60 ps at TT.
- The SRAMs draw 71% of the engine's power on this workload, and the two ideas that would cut it or the
  PEs' idle clocks need RTL changes.
- Release 1.4 is a new layout, not an ECO, so metal-only changes of release 1.1 do not apply to it, and
  its scan chains' order is new.
- The flow's power estimate leaves out glitches, as the sign-off command's does.
- Everything open for release 1.0 stays. SRAM figures are estimates, DRC samples windows as the command
  draws them, LVS traces metal only, and the timing models' clock-to-output arcs lack the 5% derate.

Release 1.5
-----------

Release 1.5 puts release 1.4's 800 MHz engine on a compact outline for chip tops that want it smaller. It
keeps the RTL (release 1.1's copy, proved equal to the netlist), the ports, pin sides, pin order, clocks,
constraints and targets, on 193.536 by 120.96 um instead of 207.36 by 129.6 um. That is 23,410.1 um2, 12.9%
less per engine and 110,840 um2 less over the accelerator's 32, at 61.2% starting utilization of the frozen
RTL's first synthesis (the locked goal asks for at least 60%). The outline and the places of the pins
differ, so release 1.5 is a derivative for a new tile pitch, not a drop-in. Its plan was reviewed before
it was filed (rows W1 to W4 of ``doc/design_review.rst``). Releases 1.0 to 1.4 are unchanged, and their
final DEFs and GDS rebuild byte for byte, release 1.4's equal to run R10's own.

.. figure:: images/phmm_engine_compact_routed.png

   Routed layout of release 1.5

On the smaller outline the macros keep release 1.0's places from the east edge. Release 1.0's arrangement
would leave the array at 72% of its fences once placed (trial X0 in ``runs/x1_compact_trials.rst``). The
array therefore shares the boundary banks' channels above 20 um, with the chain ending beside the banks'
pins, the score accumulator in PE 15's fence, and a street of four rows between the array's rows for the
clock tree's buffers (trials X1 to X3). ``doc/compact.rst`` derives the outline, the pin table
(``flow/lib/pin_refit.py`` from release 1.0's) and the density budget, and the floorplan check holds
release 1.5 to it. The floorplan is in ``doc/images/phmm_engine_compact_overview.png``.

Run R12 was ``make signoff RUN_NAME=R12 SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of bb9e433
(``runs/r12_signoff.rst``). It built all six configurations from committed files and signed off releases
1.0, 1.1, 1.2 and 1.4 again with their figures unchanged (``SIGNOFF PASS``, 29, 30, 29 and 29 checks). It
gave release 1.3 ``SIGNOFF OPEN`` on its one ``tool:`` row as before, and ended ``SIGNOFF PASS
phmm_engine_compact: 29 passed`` for release 1.5. Every own check passed on all six layouts. The release
runs RL8 of release 1.4 and RL9 of release 1.5 (``signoff run signoff/phmm_engine_lp.toml --release`` and
``signoff run signoff/phmm_engine_compact.toml --release``) closed R12 with ``SIGNOFF PASS phmm_engine_lp:
30 passed`` and ``SIGNOFF PASS phmm_engine_compact: 30 passed``, the record check passing against the
figures in ``runs/signoff.csv``. R12 took 154 minutes and exited 0 (``signoff: 9 steps, 0 failed``).
Release 1.5 is signed off by the sign-off command and passes every own check.

Release 1.5's first layout (run R11) failed one own check. The router's timer adds a delay where one net
drives two pins of a gate, which the sign-off timer does not, so two of the 30 endpoints that the
correlation compares read 6.6 and 6.9 ps below sign-off (run C2, ``runs/c2_joint_inputs.rst``). Release
1.5 now sets ``inputs_one_by_one``, with which every layout stage, its views and its own checks time such
inputs one by one, as sign-off does (``doc/compact.rst``, section "Timing model"). It was then laid out
again, and R12's layout correlates within 1.1 ps. The figures below are that layout's.

.. list-table::
   :header-rows: 1
   :widths: 22 22 40 16

   * - Target
     - Limit
     - Release 1.5
     - Run, commit
   * - Function
     - release 1.1's RTL
     - equiv and rtl pass; placed netlist proved equal in CI
     - R12, bb9e433
   * - Outline
     - 1.6:1, at most 23,860 um2 (a starting utilization of at least 60%)
     - 193.536 by 120.96 um, 1.6000:1, 23,410.1 um2, 61.2% of the frozen RTL's first synthesis (61.1% of release 1.1's)
     - R12, bb9e433
   * - Ports, pin sides, pin order
     - release 1.0's
     - equal (frozen check of ports and pin order against release 1.0's final DEF, 0 changes; view check: 292 pins on release 1.1's edges and in its order; floorplan check: release 1.0's order on each edge)
     - R12, bb9e433
   * - Density by region
     - the array at most 62% routed from its synthesized cells, every region at most 65% placed and routed
     - the array 52.0% at the floorplan (59.1% grown by 1.135) and 60.9% routed; the densest other region 63.0% routed
     - R12, bb9e433
   * - Logic power on the workload (``power_mw - macro_power_mw``)
     - at most 15.728 mW (release 1.4's bound)
     - 15.328 mW (power_mw 52.811 mW, of which 37.483 mW the SRAMs)
     - R12, bb9e433
   * - Cell area
     - at most 7,793.97 um2 (release 1.1's)
     - 7,444.4 um2, spare kits included
     - R12, bb9e433
   * - Core clock, setup at SS with 5% OCV and 38 ps uncertainty
     - 1.25 ns
     - +43.0 ps
     - R12, bb9e433
   * - Hold at FF, 8 ps uncertainty
     - met in both modes
     - +8.0 ps functional, +7.0 ps in scan shift; +19.9 ps at SS
     - R12, bb9e433
   * - Delete loop of every PE
     - met, no exception
     - worst setup +42.9 ps at SS (PE 4), worst hold +35.3 ps at FF (PE 2), no exception on any PE path
     - R12, bb9e433
   * - Clock insertion delay
     - 350 ps (clk), 420 ps (axil_clk)
     - 237.6 to 301.2 ps (clk) and 252.7 to 255.8 ps (axil_clk) at SS, 137.1 to 175.1 ps (clk) at FF
     - R12, bb9e433
   * - Clock skew
     - 80 ps
     - 58.6 ps in sign-off, 63.6 ps at SS and 38.0 ps at FF over every sink
     - R12, bb9e433
   * - Clock-pin slew at TT
     - 60 ps (the command's ASAP7 bar)
     - 44.5 ps
     - R12, bb9e433
   * - Cycle bound
     - at most 100%
     - 91.4% on the workload run
     - R12, bb9e433
   * - Placed cells
     - about 50,000
     - 49,606, of which 455 spare gates and 65 ties
     - R12, bb9e433
   * - SLVT share
     - at most 28%
     - 4.64% (2,301 cells); 68.0% RVT, 27.3% LVT
     - R12, bb9e433
   * - Static IR drop
     - 3% a rail
     - 0.88% on VDD (estimate)
     - R12, bb9e433
   * - Scan
     - 8 chains, shift at 100 MHz
     - 8 chains of 1,162 flops, each shifts its pattern through
     - R12, bb9e433
   * - Spare cells
     - release 1.4's rule
     - 455 gates in 65 kits, every PE and unit holding some, no functional cell more than 21.0 um from one
     - R12, bb9e433
   * - DRC, LVS
     - no class of error beyond a stock block's; clean
     - 0 markers beyond a stock block's; clean (metal traced, SRAMs as black boxes)
     - R12, bb9e433
   * - Coverage, mutants
     - 90%; mutants
     - 100% of lines, 99.8% of branches; 100% of mutants and control mutants
     - R12, bb9e433
   * - Flow against sign-off
     - within 5 ps
     - within 1.1 ps on the 30 compared endpoints
     - R12, bb9e433

``make compact-layout`` writes the hand-off views to ``build/compact/views/`` (``doc/integration.rst``,
section "Release 1.5", with the new outline and pin places). Its per-PE table is
``doc/timing_pe_compact.rst``, a copy of the one that R12 wrote to
``build/compact/layout/reports/timing_pe.rst``.

Open or thin in release 1.5:

- Hold at FF is +7.0 ps in scan shift, on a stream input port's path into the loader's skid buffer, and
  +8.0 ps functional, against +7.9 ps in release 1.4.
- The outline is the largest that the locked goal allows. 55 steps (63.4%) were not tried, since the
  array already routes at 61% of its fences.
- The spare kits stand on the grid of the smaller rows, so there are 65 kits instead of release 1.4's 80.
- The scan chains' order is new, as for release 1.4.
- The trials X0 to X3 and their figures in ``runs/x1_compact_trials.rst`` were built with the router's
  default timing of inputs that carry one signal. Only the released arrangement was laid out again with
  the new setting.
- Everything open for release 1.0 stays. SRAM figures are estimates, DRC samples windows as the command
  draws them, LVS traces metal only, and the timing models' clock-to-output arcs lack the 5% derate.

Release 1.6
-----------

Release 1.6 is release 1.5 with each boundary bank in one ``fakeram7_256x256`` instead of two
``fakeram_256x128``: six SRAMs an engine instead of eight, 64 fewer SRAM instances over the accelerator's
32 engines, the same bits and the same macro area. It keeps release 1.5's outline, pins, function, clocks,
constraints and targets, so it drops into release 1.5's tile, with every view new. Its plan was reviewed
before it was filed (rows B1 to B4 of ``doc/design_review.rst``). The RTL change is a patch on release
1.1's copy (``eco/sram6``): a wrapper ``sram_256x256`` with its macro model, four columns a word in the
sequencer, and the top's two bank instances. ``doc/sram6.rst`` specifies what differs and derives the
floorplan, and ``doc/integration.rst`` (section "Release 1.6") says what the chip top must take anew.

.. figure:: images/phmm_engine_sram6_routed.png

   Routed layout of release 1.6

The banks stand as a mirrored pair around a 28 um channel at the east edge, whose rows below 30 um are
the wrapper region for both banks' wrappers and their macro inputs' hold buffers. The input pair keeps
release 1.5's place, and the array takes the rows freed west of bank 0 and the banks' channel above 30 um,
so that its U and the clock tree keep release 1.5's shape. Eight trials chose this, and a ninth (Y9)
tried review finding B4's arrangement afterwards
(``runs/y1_sram6_trials.rst``): the plan's arrangement with one 20 um channel (Y1, Y2) and release 1.5's
input pair with a 20 um channel (Y3, Y4) left the wrapper region at 65.7 to 74.6% once routed, over the
65% bar; fencing the registers that feed the macros put their gated clock trees at 514 ps (Y6, Y7). The
floorplan is in ``doc/images/phmm_engine_sram6_overview.png``.

On the patched RTL the locked bench passes all 12 runs, and its port traces equal release 1.1's. The
sign-off command's coverage reaches 100% of lines and 99.8% of branches (the open branch is in the
register file), and its mutants 29 of 30 over all modules and 20 of 20 in control logic. The derivative's
own tests of the new code (``checks/sram6``) are a unit bench of the wrapper, a protocol checker over the
locked bench's runs (41,970 reads and 41,970 writes checked) with a scan case, and a mutant campaign over
the patch's lines, which caught all 74 of its mutants (27 of them only by the own tests). One mutant of the
sign-off command's draw survives the locked bench (the read enable's qualifier stuck at 1, which reads
the bank every cycle without changing the ports); the protocol checker catches that change, as campaign
mutants M017 to M019 show.

Build Y8 of the released settings went through the sign-off command in the working tree at 3347234's
settings: 29 checks passed, and only the record check failed, since the level had no row in
``runs/signoff.csv`` before a run with ``--record``. Every own check passed on that layout (scan shift,
four-state power-up on the RTL and the final netlist, SLVT 4.93%, per-PE timing, clock tree, correlation
within 0.2 ps, view check, floorplan check, path classes and spare cells). Run R13 was ``make signoff
RUN_NAME=R13 SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of 79342bf, fast-forwarded during its first
step to 3347234, which changes only the macro list and models of release 1.6's own checks
(``runs/r13_signoff.rst``). It built all seven configurations, signed off releases 1.0, 1.1, 1.2, 1.4 and
1.5 again with their figures unchanged, gave release 1.3 ``SIGNOFF OPEN`` on its ``tool:`` row as before,
and ended ``SIGNOFF PASS phmm_engine_sram6: 29 passed`` for release 1.6, its final DEF byte for byte Y8's.
Every own check passed on all seven layouts. The release run RL12 (``signoff run
signoff/phmm_engine_sram6.toml --release``) ended ``SIGNOFF PASS phmm_engine_sram6: 30 passed``. Release
1.6 is signed off by the sign-off command and passes every own check.

The figures of R13 (equal to Y8's): setup +43.4 ps at SS; hold +1.9 ps at FF in both modes (the worst at an input of
``u_read_buffer_1``, where release 1.5 kept +8.0 and +7.0 ps); the delete loops at least +43.3 ps of
setup at SS and +34.9 ps of hold at FF; ``clk`` insertion 266.3 to 316.2 ps at SS and skew 47.0 ps in
sign-off (50.0 ps by the project's check), clock-pin slew 55.5 ps at TT; 50,277 placed cells, 7,514.8 um2
of cells, SLVT 4.93%; the logic's power 14.774 mW on the workload and 47.683 mW in all; static IR drop
0.86%; 448 spare gates in 64 kits; eight scan chains of 1,183 or 1,184 flops. The SRAMs' 32.909 mW is
the abstract model's estimate, which charges every macro the same energy a clock edge, so the total's
fall from release 1.5 is not a saving.

Open or thin in release 1.6: hold at FF is met by +1.9 ps in both modes, against release 1.5's +8.0 and +7.0 ps; the 28 um
channel was the only wider channel tried; the arrangement with each bank facing its own region (review
finding B4, trial Y9) had larger timing margins (setup +64.6 ps, hold +8.4 ps at FF in the flow) but
routed the rows above the cost table at 65.5%, over the 65% bar, and is not released; the SRAM figures
are the kit's abstract views, as for every release.
