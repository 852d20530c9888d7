R9 and RL4: sign-off of release 1.3
===================================

K1 (``runs/k1_metal_eco.rst``) ran the metal-only ECO and the sign-off command's logic, timing, layout and
deck checks on release 1.2's rebuilt layout in the working tree. K2 then ran the function groups of the
change's configuration (``--only lock,design,bench,coverage,mutants,gatesim,power,ir,faults``) on K1's
layout with the first patched bench: every check passed (bench 15 of 15, gate simulation 24 of 24,
mutants 2 of 2, faults 3 of 3, power 64.8 mW), and ``goals`` failed only because ``frozen``, which gives
its figures, was left out of that run.

R9
--

R9 was ``make signoff RUN_NAME=R9 SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit 704fe38.
It built release 1.0 from the RTL, the ECO of release 1.1 and the 937.5 MHz grade, then the patch plan of
release 1.3 on the grade's final netlist, its proof, the ECO stage and the change's views, and ran the
sign-off command and every own check on all four layouts. It took 106 minutes and ended with:

.. code-block:: text

   SIGNOFF PASS phmm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS phmm_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS phmm_engine_g7500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN phmm_engine_g7500_eco2 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record

The one open item of release 1.3 is the frozen check's M1 item, a ``tool:`` row of ``signoff/pending``.
It was tried again in R9 with the sign-off command 1.6d and failed as in K1:

.. code-block:: text

   OPEN  frozen       19 of 20 items passed, 167 s
           fail layer/M1: 10 changes: _008854_ (VIA12 new at 124.011 10.035), _008855_ (VIA12 new at
           123.741 8.865), _010145_ (VIA12 new at 125.307 17.469), ... and 5 more [open: tool: ...]
   PASS  goals        8 of 8 items passed, 0 s

The command files each new V1 via under M1, its bottom layer. The mask comparison of the same run shows
the merged M1 mask equal to release 1.2's:

.. code-block:: text

   changed masks: M2 V1 V2 M3 V3 M4
   held masks: V0 M1 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 GATE COMP BOUNDARY
   mask compare: pass
   mask compare selftest: pass

The patch plan's net check and proof passed before routing (``compare: ... planned.v equals
... phmm_engine.v``, the planned netlist against the 1.3 synthesis), and the ECO stage routed the 11 nets of the plan in the scratch session and
spliced them. The change's goals gave ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0 and ``nets_rerouted`` 11, each within its bound.

The run's ``--record`` added the change's 14 figures to ``runs/signoff.csv``; the rows of releases 1.0,
1.1 and 1.2 came out unchanged, so their figures are R8's.

=============================  ===========================  ===========================
Figure                         937.5 MHz grade, 1.2 (R9)    Release 1.3 (R9)
=============================  ===========================  ===========================
Period                         1.0666 ns                    1.0666 ns
Setup at SS                    +47.5 ps                     +47.5 ps
Hold at FF, func and shift     +7.9 ps, +8.0 ps             +7.9 ps, +8.0 ps
Clock skew in sign-off         58.3 ps                      58.3 ps
Placed cells                   56,844                       56,844
Nets rerouted                  -                            11
Power on the workload          64.8 mW                      64.8 mW
IR drop on VDD                 1.14%                        1.14%
Bench, gate simulation         15 of 15, 24 of 24           15 of 15, 24 of 24
Mutants, faults                2 of 2, not applicable       2 of 2, 5 of 5
=============================  ===========================  ===========================

Own checks of release 1.3 in R9 (``make eco2-checks``), each of which passed:

- scan shift through all eight chains of 1,162 flops, in the unchanged order;
- four-state power-up with the patched power-up bench, on the patched RTL and on the final netlist
  (both ``POWER UP PASS at cycle 154``);
- SLVT share 2.46% (1,396 of 56,844 cells), clock tree at SS and FF, the per-PE table (worst setup at SS
  PE 7, +47.3 ps; worst hold at FF PE 2, +33.4 ps);
- correlation of the open extractor's slack with sign-off's, largest difference 3.4 ps over 30 paths;
- the view check: outline and all 292 signal pins equal to release 1.2's LEF, the functional SDC at
  1,066.6 ps, both timing models read at a top within 1.21 ps (SS) and 0.85 ps (FF) of the block;
- the floorplan check of the unchanged floorplan;
- the spare-cell check with its self-test: 2 spares used (``spare_4_ao22``, ``spare_75_oai21``), each with
  every input off the tie nets and one load, 551 free, worst distance from a functional cell to a free
  spare gate 17.6 um (limit 25);
- the patch plan's self-test, the slack comparison and its self-test, the register file's saturation
  test on the patched copy and its self-test, the picture of the change, and the mask comparison and its
  self-test.

The slack comparison, the open extractor's figures before and after the ECO:

===================================  ==========  ======  =====
Endpoint                             Check       Before  After
===================================  ==========  ======  =====
worst endpoint                       setup SS    47.3    47.3
worst endpoint, functional           hold FF     7.6     7.7
worst endpoint, shift                hold FF     8.0     7.9
``bresp_error_q/D``                  setup SS    1756.3  1755.8
``rdata_q[8]/D``                     setup SS    1541.6  1540.8
``bresp_error_q/D``                  hold FF     46.0    39.1
``rdata_q[8]/D``                     hold FF     27.3    27.3
``write_address_q[2]/SI``            hold FF     16.9    19.1
``write_data_q[1]/SI``               hold FF     17.3    19.2
===================================  ==========  ======  =====

The views of release 1.3 (``manifest.txt``): the functional and shift SDC equal release 1.2's byte for
byte, the LEF holds release 1.2's lines in another order (the supply pins' order after the DEF's round
trip), and the netlist, GDS, SPEF and both timing models changed.

The per-PE tables of the grade, the 1.1 ECO and release 1.3 that R9 wrote named ``704fe38-dirty``: the
first table of the run rewrites ``doc/timing_pe.rst`` in the checkout, and each later table asked git
again. Commit bc4d1c6 takes the commit once, when the first make starts.

R9b
---

R9b ran the own checks of the grade and of release 1.3 again on R9's build, in the same clone checked
out at commit e03c94c (bc4d1c6's fix and R9's record): ``make grade-checks RUN_NAME=R9b`` (4 minutes) and
``make eco2-checks RUN_NAME=R9b`` (8 minutes), both of which exited 0 with every check passing as in R9.
Its per-PE tables name ``R9b (commit e03c94c)``; ``doc/timing_pe_g7500.rst`` and
``doc/timing_pe_g7500_eco2.rst`` are copies of them. The grade's table equals R8's but for that line.

R9's own write of ``doc/timing_pe.rst`` had also changed a file that the sources' copies of releases 1.1
and 1.3 take in. With that file put back to its committed text, R9b extracted both copies again,
synthesized the grade and the 1.3 copy again, proved the plan again and ran the ECO stage and the final
stage of release 1.3 again. The grade's layout was not redone, since its netlist came out the same, and
the new final netlist and parasitics of release 1.3 equal R9's but for the SPEF's date line. Since then,
release 1.0's table is written into the build like the others (commit d848b10), and
``doc/timing_pe.rst`` stays R4's copy.

RL4
---

R9's record of release 1.3 landed in e03c94c. The release run RL4,
``signoff run signoff/phmm_engine_g7500_eco2.toml --release`` on R9's build in the clone checked out at
e03c94c, took 25 minutes and ended with:

.. code-block:: text

   FAIL  frozen       19 of 20 items passed, 178 s
           fail layer/M1: 10 changes: _008854_ (VIA12 new at 124.011 10.035), ... [open: tool: ...]
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 442 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL phmm_engine_g7500_eco2 (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, levels

A release run allows no open item, so the ``tool:`` row of the frozen check's M1 item fails it. Every
other check passed, the record check among them. Release 1.3 is therefore not signed off: its only miss
is that item, which the mask comparison shows to be no change of the M1 mask.

A first start of RL4 was stopped after its frozen check, because R9b, running beside it, wrote the final
DEF, netlist and parasitics of release 1.3 again while it read them (the same content but for the SPEF's
date line). RL4 was then run again alone, as above.

F2
--

Review row C3's check of a write to ID as the first access after an AXI4-Lite reset had no fault of its
own in R9 and RL4. Commit 0cd6f63 adds ``f6_read_only_after_first_write``, which enables the read-only
answer only once a write has been taken since the reset. F2 was
``signoff run signoff/phmm_engine_g7500_eco2.toml --only faults`` on R9's build in the clone checked out
at 0cd6f63 (8 minutes):

.. code-block:: text

   PASS  faults       6 of 6 items passed, 461 s
   caught by bench:run/test=axil_reset: BENCH FAIL test=axil_reset cycle 17528: first access after the
   AXI4-Lite reset, a write to ID, answered 00, ...

The checks of a write cut by the reset (the response raised before the reset, and none after it) still
have no fault, and have not been seen to fail.

Not run by R9: CI, which ran on clean clones of 704fe38 (``make ci``, 11 passed, 0 failed, in 15.4
minutes, beside R9) and of 0a8b87b, which holds these records (``.ci/run`` with an empty environment but for
``PATH``: 11 passed, 0 failed, in 16.0 minutes, the 1.3 copy's mutants included), and again of 3b942e3,
after f6 and F2 (11 passed, 0 failed, in 14.0 minutes). The path classes
of the plan (``make path-classes``) are not part of ``make signoff``.
