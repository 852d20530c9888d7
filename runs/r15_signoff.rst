R15, RL13 to RL15 and R15b: sign-off of every release with the loader repair
============================================================================

Before R15
----------

W2 ran release 1.0's own checks (``make signoff-checks``, 4 threads) on the layout of the working tree at
ae382ef, the layout that W1 signed in the working tree. Scan shift, power-up (also at the minimum), SLVT
share, per-PE timing, clock tree, shift timing and the floorplan check passed, and so did the correlation
with W1's sign-off tables once pointed at them (largest difference 1.2 ps over 30 paths). The view check
failed on one path:

.. code-block:: text

   FAIL timing_slow: 1 path check at SS differ by more than 3 ps: s_axis_tdata[0] setup 396.64 at the top, 406.44 in the block: -9.79 ps
   FAIL timing_fast: 1 path check at FF differ by more than 3 ps: s_axis_tdata[0] setup 542.37 at the top, 547.42 in the block: -5.05 ps

The block's worst setup path from ``s_axis_tdata[0]`` now ends at the table-valid clear through an
``OR4x1``, an ``OA332x1`` and an ``AO32x1``. The timing model gave its setup arc 34.2 ps where the
block's path is worth 24.4 ps, because the router's timer, which writes the models, adds a delay where one
net drives two pins of a gate, and a top's timer does not (``doc/compact.rst``, section "Timing model").

V1 wrote the same layout's two timing models again with those inputs timed one by one: the view check then
passed with every path within 1.48 ps at SS and 1.09 ps at FF (``s_axis_tdata[0]`` +0.60 and +0.58 ps).
From 0b2bbc3 every release's models are written that way; layouts are unchanged.

W3 ran the own checks of the later levels on the working tree's trial layouts, the correlation against
the trial timing tables of ``r14_signoff.rst`` (T2). Releases 1.5 and 1.6 passed every own check. Release
1.4 missed the correlation by 5.9 and 8.0 ps on the delete paths of PEs 6 and 7, and release 1.2 by 5.4 ps
on ``match_q[11]`` of PE 13, the flow pessimistic each time. Release 1.1's correlation compared stale tables
and its view check old models, so its figures there do not count.

T5 laid release 1.4 out again with the router's timer timing such inputs one by one (release 1.4's
settings and ``set inputs_one_by_one 1``, 4 layout threads). Sign-off's timing and power and the own checks
gave setup +50.4 ps, hold +3.5 ps at FF, 7,592.3 um2 of cells, 52.978 mW of which 15.491 mW logic (goal
15.728 mW), and the correlation within 0.3 ps; every own check passed. Release 1.4 sets it from 717176c.

T6 did the same for release 1.2. Its correlation passed (0.1 ps), release 1.3's patch plan applied to it and
was proved equivalent, sign-off's timing gave setup +51.5 ps and hold +9.6 ps, but its clock tree grew: 73.1
ps of skew in sign-off and 80.3 ps in the clock-tree check, over the requirement's 80 ps. Release 1.2 keeps
the router's default and the 5.4 ps correlation miss, which is listed, rather than a skew miss and a new
layout under release 1.3's plan.

The first start of R15, at ae382ef, was stopped in release 1.0's sign-off once W2 showed the view check's
miss. The second, at 0b2bbc3, gave ``SIGNOFF PASS phmm_engine: 29 passed`` and ``SIGNOFF PASS
phmm_engine_eco1: 30 passed``, but release 1.0's step failed in the view check's self-test: its session,
which writes an FF view with both corners loaded, had no timer hook and stopped. With the hook, that view
came out with FF's hold and clock-to-output figures but SS's minimum period (1189.9 against 1190.2 ps), which
the old rule, FF below SS, passed. From b23c460 the self-test passes the hook, and the check asks FF's
period to be at most 90% of SS's (the real views give 56%); the self-test then caught that view. The run
was stopped in release 1.2's step and started again at 717176c.

R15
---

R15 was ``make signoff RUN_NAME=R15 SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit 717176c,
with a copy of the lock beside it and an environment of ``PATH``, ``HOME``, ``FLOW_HOME``, ``PYTHON_EXE``
and ``TMPDIR`` alone. It built all seven configurations from the RTL, ran the sign-off command and every
own check on each layout, the unit tests, and the release runs of releases 1.4 (RL13), 1.5 (RL14) and
1.6 (RL15). It took 175 minutes and gave these verdicts, the last three the release runs':

.. code-block:: text

   SIGNOFF PASS phmm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS phmm_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS phmm_engine_g7500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN phmm_engine_g7500_eco2 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS phmm_engine_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS phmm_engine_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS phmm_engine_sram6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS phmm_engine_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS phmm_engine_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS phmm_engine_sram6: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff``'s last line was ``signoff: 11 steps, 3 failed``. The three failed steps are:

- release 1.2 (``grade-signoff``) and release 1.3 (``eco2-signoff``): the correlation check, on the same
  endpoint of the same placement and tree:

  .. code-block:: text

     largest difference 5.4 ps over 30 paths, tolerance 5.0 ps
     FAIL SS setup u_pe_array.gen_pe[13].u_pe.match_q[11]$_DFF_P_/D: -5.4 ps

  The flow reads the path 5.4 ps below sign-off: releases 1.0 to 1.3 keep the router's timing of a
  gate's inputs that carry one signal (trial T6 above). Every other own check of both levels passed.
  Release 1.3 is also OPEN on its ``tool:`` row, as in R9 to R13, tried again with the sign-off command
  1.6d: the frozen check's M1 item counts 8 new V1 vias of the patch as M1 changes.
- the unit tests (``signoff-units``): every test passed up to the mutant campaign over release 1.6's new
  code, which stopped before its first mutant:

  .. code-block:: text

     rtl/phmm_engine.sv:134 differs from the patch, so the copy is not the patched source

  The campaign maps each line of ``eco/sram6/rtl.patch`` onto the patched copy by the hunks' line
  numbers, and the loader repair's new synchronizer had moved the base by eight lines (the patch still
  applied, with an offset). The patch was written again with the hunks at their new places (981186b);
  the patched copy is byte for byte the same. R15b ran the unit tests again (below).

Figures of R15. Timing is the sign-off command's at SS with 5% OCV, hold at FF over both modes with
``scan_en`` free in shift; insertion, the delete loop, SLVT share, chains, spares, shift timing and the
correlation are the own checks'.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2
     - 1.4
     - 1.5
     - 1.6
   * - Setup at SS
     - +60.3 ps
     - +60.1 ps
     - +46.1 ps
     - +50.4 ps
     - +36.3 ps
     - +27.8 ps
   * - Hold at FF, func and shift
     - +3.6, +3.6 ps
     - +3.7, +3.7 ps
     - +8.9, +8.9 ps
     - +3.5, +3.5 ps
     - +0.3, +0.3 ps
     - +8.4, +8.4 ps
   * - Hold at SS
     - +21.4 ps
     - +21.4 ps
     - +18.2 ps
     - +27.5 ps
     - +19.0 ps
     - +21.4 ps
   * - Gated registers with a shift hold check
     - 3,370 of 3,370
     - 3,405 of 3,405
     - 3,405 of 3,405
     - 3,405 of 3,405
     - 3,405 of 3,405
     - 4,125 of 4,125
   * - Shift hold from ``scan_en``, at clock-gate test enables
     - +26.9, +258.4 ps
     - +26.3, +262.6 ps
     - +27.8, +370.9 ps
     - +42.5, +361.2 ps
     - +49.4, +517.7 ps
     - +29.4, +183.7 ps
   * - Delete loop: setup at SS, hold at FF
     - +59.8, +29.0 ps
     - +59.7, +28.9 ps
     - +45.5, +39.2 ps
     - +50.3, +35.5 ps
     - +55.0, +27.5 ps
     - +48.6, +39.4 ps
   * - ``clk`` insertion at SS, own skew
     - 273.4-337.3, 63.8 ps
     - 273.5-337.4, 63.9 ps
     - 263.4-327.0, 63.6 ps
     - 251.7-323.4, 71.7 ps
     - 236.6-302.1, 65.5 ps
     - 267.9-335.2, 67.4 ps
   * - Skew and latency in sign-off, clock-pin slew at TT
     - 58.8, 277.6, 41.1 ps
     - 58.9, 280.0, 41.1 ps
     - 57.2, 267.2, 43.8 ps
     - 63.7, 255.3, 57.1 ps
     - 61.2, 248.9, 60.0 ps
     - 62.2, 268.7, 53.4 ps
   * - Placed cells, cell area
     - 53,426, 7,786.7 um2
     - 53,671, 7,819.4 um2
     - 56,113, 8,006.0 um2
     - 51,509, 7,592.3 um2
     - 52,184, 7,651.5 um2
     - 50,658, 7,589.8 um2
   * - SLVT share
     - 0.91%
     - 0.90%
     - 3.45%
     - 3.54%
     - 2.86%
     - 4.04%
   * - Power, of it logic
     - 54.977 mW
     - 55.003 mW
     - 64.690 mW
     - 52.978, 15.491 mW
     - 52.984, 15.498 mW
     - 47.636, 14.727 mW
   * - Static IR drop
     - 0.92%
     - 0.92%
     - 1.23%
     - 1.19%
     - 0.96%
     - 0.86%
   * - Scan chains
     - 1,157-1,158
     - 1,162-1,163
     - 1,162-1,163
     - 1,162-1,163
     - 1,162-1,163
     - 1,183-1,184
   * - Spare gates, kits
     - -
     - -
     - 553, 79
     - 560, 80
     - 455, 65
     - 455, 65
   * - Mutants, control mutants
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 96.7%, 100%
   * - Correlation, largest difference
     - 1.2 ps
     - 1.2 ps
     - 5.4 ps (FAIL)
     - 0.3 ps
     - 0.2 ps
     - 0.1 ps
   * - View check, largest difference at SS
     - 1.48 ps
     - 1.53 ps
     - 1.07 ps
     - 0.97 ps
     - 0.65 ps
     - 0.89 ps

Every release had 0 DRC markers beyond a stock block's, LVS clean, lines 100% and branches 99.8%, the
cycle bound 91.4% and the gate simulations passing, and the design faults passing where they apply
(releases 1.0, 1.1 and 1.3). Releases 1.4 to 1.6 met their goals (logic power at most 15.728 mW, cell
area at most 7,793.97 um2). Release 1.6's one surviving mutant is, as in R13, the read request's
qualifier stuck at 1 in ``strip_sequencer.sv`` (line 311), which the derivative's protocol checker
catches. Release 1.3's figures are release 1.2's but for the patch: its own comparison before
and after the patch moved no worst endpoint, and the changed registers' slack by at most 0.4 ps
(``bresp_error_q`` +0.1 and ``rdata_q[8]`` +0.1 ps at SS); its spare check found both spares of kit 4 used.

``--record`` wrote every configuration's figures into the clone's ``runs/signoff.csv``, release 1.3's
included, and that file is committed; later runs are held to it.

Release runs
------------

RL13, RL14 and RL15 were R15's last steps, ``signoff run signoff/NAME.toml --release`` for
``phmm_engine_lp``, ``phmm_engine_compact`` and ``phmm_engine_sram6`` on R15's build. Each passed all 30
checks, the record check with 17 of 17 items against the rows that R15 had just written. No release run
was made of releases 1.0 to 1.2 on the new layouts.

R15b
----

R15b was ``make signoff-units RUN_NAME=R15b THREADS=8`` in R15's clone, fast-forwarded to 981186b, which
changes only ``eco/sram6/rtl.patch`` (no layout input, the patched copy unchanged). Every unit test passed
in 7 minutes: the register-file saturation test and its self-test, the settings comparison (121 settings
equal) and its self-test, the floorplan checks' self-tests of releases 1.5 and 1.6, release 1.6's wrapper
test, its 13 protocol runs, and the mutant campaign over its new code (its self-test first, then 74
mutants caught, 0 survived).

Not run or left open
--------------------

- The correlation check fails on releases 1.2 and 1.3 (5.4 ps against 5 ps, the flow pessimistic).
- Release 1.3 stays OPEN on its ``tool:`` row.
- Hold at FF is +0.3 ps in release 1.5, and release 1.5's clock-pin slew at TT is 60.0 ps, at its limit.
- No release run of releases 1.0 to 1.2; no whole ``make signoff`` at 981186b or later (R15b ran its unit
  step alone).
- Trial T6 and the first two starts of R15 are not released.
