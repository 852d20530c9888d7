R8 and RL3: sign-off of release 1.2
===================================

G4 was the first sign-off run of the grade, on T4's layout in the working tree (``runs/g2_grade_closure.rst``).
Every check passed but one:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for phmm_engine_g7500: run once with --record, and commit it
   SIGNOFF FAIL phmm_engine_g7500 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record check needs a row of the grade's figures, which only a run with ``--record`` writes, so the
whole sign-off was run with it. ``make grade-checks`` on G4's layout passed every own check.

R8 was ``make signoff RUN_NAME=R8 SIGNOFF_FLAGS=--record THREADS=8`` in a clean checkout of commit
2fb707e, with the lock beside it. It took 93 minutes and exited 0:

.. code-block:: text

   SIGNOFF PASS phmm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS phmm_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS phmm_engine_g7500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   summary: 553 spare cells, 0.97% of 56844 placed logic cells (spare cells and ties included), 79 spare ties, worst distance from a functional cell to a spare gate 17.6 um
   regfile saturation: pass

Every own check passed on each of the three layouts: scan shift through all eight chains, four-state
power-up on the RTL and the final netlist, SLVT share, clock tree at SS and FF, the per-PE table, the
correlation with sign-off, the view check and the floorplan check, and on the grade also the spare-cell
check with its self-test and the comparison of its views with release 1.1's. The grade's view check found its LEF's outline and all 292
signal pins equal to release 1.1's, its functional SDC clocking ``clk`` at 1,066.6 ps and its SS timing
model's minimum period at 1,019.3 ps, below the grade's period. The checks' self-tests and the register
file's saturation test and self-test passed as well. The final DEFs of releases 1.0 and 1.1
are byte for byte those that the working tree built before the grade's changes to the flow, and the
grade's final DEF is byte for byte G4's, so G4's figures are R8's.

============================  ==========================  ==========================  ==========================
Figure                        1.0 (R8)                    1.1 ECO (R8)                937.5 MHz grade (R8)
============================  ==========================  ==========================  ==========================
Period                        1.25 ns                     1.25 ns                     1.0666 ns
Setup at SS                   +77.3 ps                    +77.3 ps                    +47.5 ps
Hold at FF, func and shift    +3.0 ps, +0.6 ps            +3.8 ps, +0.4 ps            +7.9 ps, +8.0 ps
Clock skew in sign-off        44.6 ps                     44.6 ps                     58.3 ps
Placed cells                  53,266                      53,546                      56,844
Power on the workload         54.9 mW                     55.0 mW                     64.8 mW
IR drop on VDD                0.97%                       0.97%                       1.14%
============================  ==========================  ==========================  ==========================

The per-PE table of the grade names commit ``2fb707e-dirty``, because the run's own ``--record`` had
written ``runs/signoff.csv`` into the checkout before the table was made. The code was 2fb707e's.

R8's record of the grade's figures landed in c260673 (the rows of 1.0 and 1.1 were unchanged). The release
run RL3, ``signoff run signoff/phmm_engine_g7500.toml --release`` on R8's build at that commit, ended with:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS phmm_engine_g7500: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 25 minutes. Not run by R8: CI, which ran separately on clean clones of df1c714 and of the release commit 7e10da4
(``make ci``, 11 passed, 0 failed, in 19.6 and 19.0 minutes). The path classes of the plan (``make path-classes``) are not part of ``make signoff``.
