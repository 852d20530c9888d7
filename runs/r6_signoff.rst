R5, R6 and RL2: sign-off of release 1.1
========================================

R5 and R6 were ``make signoff RUN_NAME=... SIGNOFF_FLAGS=--record THREADS=8`` in clean checkouts, R5 of
commit d11aa56 and R6 of commit 2677744. Each built release 1.0 from synthesis to the views, ran the
sign-off command and the own checks on it, and then built the ECO of release 1.1 on 1.0's final database
and ran the command under ``signoff/phmm_engine_eco1.toml`` and the own checks on the ECO's layout.

R5
--

Release 1.0 passed as in R4 (``SIGNOFF PASS phmm_engine: 29 passed``), with the same figures. The ECO's
plan took two rounds and its layout matched run E3's. Its sign-off failed on gate simulation alone:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 1078 s
           fail synth/test=random: fails from seed2: BENCH FAIL test=random cycle 6: s_axil_aresetn low
           for 3 edges but awready 1 wready 1 bvalid 0 arready 1 rvalid 0, ...
   SIGNOFF FAIL phmm_engine_eco1 (not signed off): 29 passed; failed: gatesim; not applicable: antenna,
   rebuilt, levels, record

Every run failed from the same random start (seed 2), on the synthesis and the final netlist alike, at cycle
6 of the power-on. The bench counts an edge of the divided clock at every clk edge at which
``axil_clk_phase`` is high, from the first cycle. The divider has no reset and locks to the phase only
within four cycles of an unknown start, as the specification states, so from this start the bench had
counted three AXI4-Lite edges while the reset synchronizer had seen two, and it found the ready outputs
still high. The same monitor is in release 1.0's bench, whose netlists passed from their random starts. The
1.1 bench now counts the divided edges from the fifth cycle. With it, all 24 gate simulations passed on
R5's netlists (``--only gatesim``, 380 s).

R6
--

R6 repeated R5 with the corrected bench. Both configurations passed sign-off, and every own check passed on
release 1.0's layout. On the ECO's layout every own check passed but the per-PE table, which could not be
written, because its folder ``build/eco1/reports`` is made by no step of a clean build, so ``make`` ended
with an error:

.. code-block:: text

   FileNotFoundError: [Errno 2] No such file or directory: 'build/eco1/reports/timing_pe.rst.new'
   make[3]: *** [checks/checks.mk:160: pe-table] Error 1

Commit ae13291 writes the table beside the ECO layout's reports and adds ``make eco-checks``, which runs
the own checks on the ECO's layout alone. Run R6b was ``make eco-checks RUN_NAME=R6 COMMIT=2677744`` at
ae13291 in R6's checkout, on R6's build and sign-off run: every own check passed, the per-PE table
included, and ``make`` exited 0. The layout, the views and the sign-off runs are R6's, since nothing that
they read changed.

.. code-block:: text

   SIGNOFF PASS phmm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 110 changes
           note: clock_tree: frozen.except allows 39 changes
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       2 of 2 items passed
   SIGNOFF PASS phmm_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Record was not applicable in either run because ``--record`` wrote the figures to ``runs/signoff.csv``,
which now holds the rows of both configurations. The ECO's figures against release 1.0's, both from R6:

======================================  ======================  ======================
Figure                                  phmm_engine (1.0)       phmm_engine_eco1 (1.1)
======================================  ======================  ======================
Cells added, removed, resized, moved    -                       390, 110, 0, 0 (goals 449, -, -, 0)
Nets rerouted                           -                       803 (goal 898)
Setup at SS                             +77.3 ps                +77.3 ps
Setup at FF                             +439.4 ps               +428.2 ps
Hold at SS, functional                  +11.1 ps                +26.6 ps
Hold at FF, functional                  +3.0 ps                 +3.8 ps
Hold at FF, scan shift                  +0.6 ps                 +0.4 ps
Clock latency (mean) and skew           279 ps, 44.6 ps         282 ps, 44.6 ps
Placed cells                            53,266                  53,546
Cell area                               7,760 um2               7,794 um2
Wire length                             310,205 um              314,713 um
Static IR drop, VDD                     0.97%                   0.97%
Power on the workload                   54.9 mW                 55.0 mW
DRC markers beyond a stock block's      0                       0
Coverage, lines and branches            100%, 99.8%             100%, 99.8%
Mutants, all and control                30 of 30, 20 of 20      30 of 30, 20 of 20
======================================  ======================  ======================

At SS the worst functional hold moved from ``u_axil_regfile.bvalid_q`` (+11.1 ps in 1.0), on a clock
tree whose AXI4-Lite leaves now carry 35 more flops, to the scan input of ``underflow_count_q[7]``
(+26.6 ps). The worst hold at FF in scan shift is ``rst_n`` into the first stage of its synchronizer in
both, with its budget counted from the mean clock arrival at the port registers, which the new flops
moved.

Own checks on the ECO's layout in R6 and R6b, all passing:

- scan shift through all eight chains of 1,162 flops, and the four-state power-up on the 1.1 RTL and the
  ECO's final netlist;
- SLVT share 1.49% (800 of 53,546 cells);
- clock tree at SS, clk 276.0 to 325.5 ps with 49.5 ps of skew, axil_clk 299.6 to 304.8 ps; at FF, clk
  161.4 to 199.3 ps with 37.9 ps, axil_clk 179.2 to 182.6 ps;
- per-PE delete loops at SS and FF, no exception on any PE path (``doc/timing_pe_1_1.rst``; worst setup
  +84.8 ps at SS and worst hold +19.1 ps at FF, both PE 6);
- correlation of the flow with sign-off on 30 endpoints;
- view check of ``build/eco1/views``, with all 292 ports on their edges and the port paths within 1.2 ps of
  the block's own timing;
- floorplan check on the ECO's final DEF (frozen outline, pins, layers, 9,296 scan flops in eight chains of
  1,162).

The checks' self-tests ran once, on release 1.0's layout, in the same run.

Release run
-----------

After R6b, run RL2 was ``signoff run signoff/phmm_engine_eco1.toml --release -j 8`` in the same checkout
on R6's build, with the ``runs/signoff.csv`` that R6 had just written. It holds the release bars, so
nothing may be open or pending, and it compared the record this time:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1194 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 322 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS phmm_engine_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.1 is marked on R6, R6b and RL2.

R7
--

R7 was ``make signoff RUN_NAME=R7 THREADS=8`` in a clean checkout of the code of release 1.1 (commit
23ab27f, with R6's ``runs/signoff.csv`` of 0b5cd6d), without ``--record``, so the record check compared
both configurations with R6's figures. It ended with ``SIGNOFF PASS phmm_engine: 30 passed`` and
``SIGNOFF PASS phmm_engine_eco1: 31 passed``, every own check passed on both layouts, and ``make`` exited
0. Its figures equal R6's.
