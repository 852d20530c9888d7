F3, R10 and RL5: sign-off of release 1.4
========================================

F3
--

F3 ran the faults check of release 1.3 alone (``signoff run signoff/phmm_engine_g7500_eco2.toml -j 4 --only
faults``) on R9's build, in the working tree at 4da7b8a, after fault ``f7_response_kept_over_reset`` was
added to the change's configuration. It took 669 s:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 669 s

f7 keeps the write response valid through an AXI4-Lite reset while the held write address is ID or
CONFIG, with no change to the design or its bench. Its run of ``+test=axil_reset`` failed in the task of a
write cut by the reset:

.. code-block:: text

   fail run/test=axil_reset: BENCH FAIL test=axil_reset cycle 17560: write to 000 raised 00 before the
   AXI4-Lite reset took effect

so the checks of a write cut by an AXI4-Lite reset (review row C3) have now been seen to fail.

R10
---

R10 was ``make signoff RUN_NAME=R10 SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit 87d3f93.
It built release 1.0 from the RTL, the ECO of release 1.1, the 937.5 MHz grade, the metal-only ECO of
release 1.3 and release 1.4, ran the sign-off command and every own check on all five layouts, the register
file's saturation test, and then release 1.4's release run (RL5). It took 115 minutes, exited 0, and gave these verdicts, the last one RL5's:

.. code-block:: text

   SIGNOFF PASS phmm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS phmm_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS phmm_engine_g7500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN phmm_engine_g7500_eco2 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS phmm_engine_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS phmm_engine_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Releases 1.0 to 1.3 came out as in R9: ``--record`` left their rows of ``runs/signoff.csv`` unchanged, and
release 1.3 is OPEN on the one ``tool:`` row of ``signoff/pending``, tried again with the sign-off command
1.6d as the notice of this work asked:

.. code-block:: text

   OPEN  frozen       19 of 20 items passed, 169 s
           fail layer/M1: 10 changes: _008854_ (VIA12 new at 124.011 10.035), _008855_ (VIA12 new at
           123.741 8.865), _010145_ (VIA12 new at 125.307 17.469), ... and 5 more [open: tool: ...]
   PASS  faults       7 of 7 items passed, 330 s

Release 1.4
~~~~~~~~~~~

Release 1.4's sign-off passed every check (record not applicable, since R10 wrote its 15 figures to
``runs/signoff.csv``; faults not applicable, since its function is release 1.1's, whose faults that
configuration carries). Its goals:

.. code-block:: text

   PASS  goals        5 of 5 items passed
   figures: ... cell_area_um2=7504.9 ... power_mw=52.927 ... setup_slack_ns=0.048366 hold_slack_ns=0.007927
            ... logic_power_mw=15.442

``logic_power_mw`` 15.442 mW is under its bound of 15.728 mW, and ``cell_area_um2`` 7,504.9 um2 under
7,793.97 um2. The frozen check found the ports, pins, pin order and outline equal to release 1.0's final
DEF (4 of 4), and the clocks check read 53.6 ps of clock-pin slew at TT. The final DEF is byte for byte
the one that the working tree built at 87d3f93, on which the SS leakage estimate of the power record ran.

Every own check passed on release 1.4's layout: the scan shift of all eight chains of 1,162 flops,
four-state power-up on the RTL and the final netlist, the SLVT share (4.43%, 2,241 cells), the per-PE
delete loop at SS and FF (worst setup +45.9 ps in PE 7, worst hold +40.0 ps in PE 4), the clock tree at SS
and FF (clk 276.3 to 346.5 ps, skew 70.3 ps at SS; 52.9 ps at FF), the per-PE table
(``doc/timing_pe_lp.rst`` is its copy), the correlation (within 2.4 ps over 30 paths), the view check
(LEF outline and all 292 signal pins equal to release 1.1's, clk at 1,250 ps), the floorplan check (8
chains of 1,162), the spare-cell check (560 gates in 80 kits, every PE and unit holding some, no functional
cell more than 17.6 um from one) and its self-test, and the view comparison's self-test. The register
file's saturation test and its self-test passed too.

R10b
~~~~

R10b ran ``make lp-path-classes``, which came after R10 (commit 15b734d), on R10's build. The worst path
of each class, setup at SS and hold at FF, with the final layout's extracted parasitics:

.. code-block:: text

   path classes, setup at SS                   path classes, hold at FF
   delete loop               45.9              delete loop               40.0
   hop 4 to 5               108.6              hop 12 to 13              10.6
   sram read                810.8              sram read                181.5
   sram write               401.8              sram write                10.7
   stream input             364.6              stream input              20.2
   score output             210.7              score output              88.5
   axi4-lite inputs         808.1              axi4-lite inputs           8.8
   axi4-lite outputs        865.2              axi4-lite outputs         81.6
   clock-gate enables       472.3              clock-gate enables       100.5
   reset inputs             765.8              synchronized resets       17.2
   all                       45.9              all                        7.9 (a scan link in PE 5)

RL5
~~~

RL5, ``signoff run signoff/phmm_engine_lp.toml --release`` (``make lp-release``, the last step of R10,
on R10's build), ended ``SIGNOFF PASS phmm_engine_lp: 30 passed`` with the record check passing against
R10's figures (17 of 17). Release 1.4 is signed off.

CI
--

``.ci/run`` on a clean clone of 87d3f93 with an empty environment but for ``PATH``, while R10 shared the
machine: ``ci: 12 passed, 0 failed`` in 990 s. The release 1.4 level (release 1.1's synthesis, placement,
``signoff run --early`` on the placed DEF, the proof of the placed netlist, the floorplan check) is step
``lp``. An earlier clone at 20c7cc5 also passed, 12 of 12 in 1,297 s, and a clone of 7fb034a, which adds
only the records, the attempts' settings files and the path classes of ``make lp-checks``, passed 12 of
12 in 749 s with the machine otherwise idle.
