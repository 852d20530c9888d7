Continuous integration
======================

The test command is ``make ci``, and ``.ci/run`` calls it. Every step runs even when an earlier one fails,
and the run ends with a line that counts the steps passed and failed.

Steps
-----

The first steps check the function and the 800 MHz layout of release 1.0 up to placement:

- the reference model's unit tests,
- the sign-off command's lock, design and bench checks of four configurations, which are release 1.0, the
  1.1 copy, the 937.5 MHz grade (whose bench runs at 1.0666 ns) and the 1.3 copy of the grade,
- coverage and mutants of all of these but the grade, because the grade's RTL is the 1.1 copy,
- synthesis and the layout flow through placement,
- the early constraint and tap check on the placed DEF,
- equivalence of the placed netlist with the RTL,
- the floorplan check,
- the self-tests of the project's own checks,
- the register file's saturation test, and release 1.6's wrapper bench and protocol runs.

The grade and releases 1.4, 1.5 and 1.6 are then taken as levels of their own. Each one runs its flow
through placement, ``signoff run --early`` on the placed DEF, the proof of the placed netlist against its
RTL, and the floorplan and scan-target check.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Level
     - Flow through placement
     - Further checks
   * - 937.5 MHz grade
     - its own synthesis, on its floorplan
     - the proof is against the grade's RTL
   * - Release 1.4
     - release 1.1's synthesis, on release 1.4's own settings
     - the proof is against release 1.1's RTL
   * - Release 1.5
     - on the compact outline
     - the proof is against release 1.1's RTL. The floorplan and scan-target check also runs its self-test,
       in which release 1.0's arrangement on the compact outline and two exchanged scan pins must fail.
       Release 1.4's settings file is compared with the power record's chain.
   * - Release 1.6
     - its own synthesis of the patched copy, on release 1.5's outline with six SRAMs
     - the proof is against the patched RTL. The floorplan check's self-test builds trial Y4 through
       placement, which must fail for its wrapper region.

Release 1.4 has release 1.1's function, whose lock, design, bench, coverage and mutants checks CI already
runs, so its level adds none of them.

Run time
--------

The four levels run side by side once their netlists are built, release 1.6's layout at four threads.
Run one after another, the first three took CI to 20.4 minutes on a clean clone of bc63440, over the aim
of 20 minutes.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - Commit
     - Machine
     - Time
     - Steps
   * - bc63440
     - idle, levels one after another
     - 20.4 minutes
     - 13 passed, 0 failed
   * - 6220f15
     - idle, empty environment but for ``PATH``
     - 14.8 minutes
     - 11 passed, 0 failed
   * - bb9e433
     - shared with run R12
     - 15.2 minutes
     - 11 passed, 0 failed
   * - 42c0343
     - idle
     - 12.1 minutes
     - 11 passed, 0 failed
   * - 520ad54
     - shared with the start of run R13 and with release 1.6's checks in the working tree
     - 12.8 minutes
     - 11 passed, 0 failed
   * - 82df002
     - shared with run R13
     - 12.5 minutes
     - 11 passed, 0 failed
   * - 54617e0
     - shared with run R13
     - 13.2 minutes
     - 11 passed, 0 failed
   * - 707b75a
     - idle
     - 10.5 minutes
     - 11 passed, 0 failed

Every run was on a clean clone of the commit.

What CI leaves to sign-off
--------------------------

``make signoff`` runs outside CI. It covers the layouts of the grade and of releases 1.4 and 1.5 after
placement, their sign-off, their release runs, release 1.4's power runs and the own checks of all three.
It also covers all of release 1.3 except its lock, design, bench, coverage and mutants checks. These are
its faults, the patch plan and its proof, the ECO's layout, its sign-off and its own checks. The patch
plan and its proof need release 1.2's routed netlist, which CI does not build.
