Make targets
============

The targets are run from the top of the repository and write their outputs below ``build/``. ``THREADS``
sets the threads of synthesis and of the sign-off command, and ``LAYOUT_THREADS`` those of the layout
steps.

Release 1.0 and the whole project
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it does
   * - ``make ci``
     - the continuous-integration steps, each run even after a failure, with a last line that counts them (``doc/ci.rst``)
   * - ``make bench``
     - all twelve testbench runs in the simulator
   * - ``make synth``
     - synthesis at the slow corner into ``build/synth/``
   * - ``make sizing``
     - synthesis with 12, 14 and 16 PEs into ``build/synth/sizing/``
   * - ``make place``
     - floorplan, scan swap, power grid, placement and scan stitching into ``build/layout/``
   * - ``make eq NETLIST=...``
     - equivalence of a netlist with the RTL
   * - ``make early``
     - the sign-off command's early check of the constraints against the locked limits, on the synthesis netlist or on the DEF that ``EARLY=...`` names
   * - ``make mutants``
     - the sign-off command's mutants check of release 1.0 into ``build/ci/mutants/``
   * - ``make checks``
     - the project's own checks: scan shift, four-state power-up (also at the minimum core reset), SLVT share, per-PE timing, clock tree
   * - ``make checks-selftest``
     - each own check fed a bad input, which it must reject
   * - ``make final``
     - clock tree, routing, extraction, the ECO stage, the GDS and the pictures into ``build/layout/``
   * - ``make views``
     - hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes) into ``build/views/``
   * - ``make view-check``
     - the views read back at a top with one instance of the block
   * - ``make pe-table``
     - the per-PE delete-loop table, in ``build/layout/reports/timing_pe.rst`` (``doc/timing_pe.rst`` is R4's copy)
   * - ``make correlation``
     - the flow's slack against a sign-off run's on the worst endpoints
   * - ``make path-classes CHECK_DEF=...``
     - the worst path of each class, setup at SS or hold at FF
   * - ``make signoff``
     - everything from a clean checkout to GDS, then the sign-off command and the own checks, for release 1.0, the ECO of release 1.1, the 937.5 MHz grade, its metal-only ECO of release 1.3, release 1.4 and release 1.5, then the unit tests and the release runs of releases 1.4 and 1.5; every step runs, and the last line counts those that failed
   * - ``make clean``
     - removes release 1.0's synthesis, equivalence, bench, CI and layout outputs

Release 1.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it does
   * - ``make eco-source``
     - the 1.1 copy of the sources, with the patches of ``eco/eco1``, in ``build/eco1/src/``
   * - ``make eco-bench``
     - all twelve testbench runs of release 1.1 in the simulator
   * - ``make eco-layout``
     - the ECO of release 1.1 on release 1.0's final database, its views and pictures, into ``build/eco1/``
   * - ``make eco-signoff``
     - the sign-off command and the own checks on the ECO's layout
   * - ``make eco-checks``
     - the own checks on the ECO's layout, against the sign-off run of ``make eco-signoff``
   * - ``make regfile-saturation``
     - the register file of 1.1 alone, each event counter brought to all ones and cleared

Release 1.2
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it does
   * - ``make grade-synth``
     - synthesis of the 1.1 copy against the 937.5 MHz grade's constraints into ``build/g7500/synth/``
   * - ``make grade-place``
     - the grade's layout through placement, with its spare cells, into ``build/g7500/layout/``
   * - ``make grade-layout``
     - the grade's layout to GDS, its views in ``build/g7500/views/`` and its pictures
   * - ``make grade-signoff``
     - the sign-off command and the own checks on the grade's layout
   * - ``make grade-checks``
     - the own checks on the grade's layout, the spare-cell check and the view comparison with 1.1
   * - ``make spare-check SPARE_DEF=...``
     - count, isolation and spread of the spare cells in a DEF

Release 1.3
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it does
   * - ``make eco2-source``
     - the 1.3 copy of the sources, release 1.1's with the patches of ``eco/eco2``, in ``build/g7500_eco2/src/``
   * - ``make eco2-bench``
     - all twelve testbench runs of release 1.3 in the simulator
   * - ``make eco2-plan``
     - the patch plan on the grade's final netlist and its proof against the 1.3 synthesis
   * - ``make eco2-layout``
     - the metal-only ECO on the grade's final database, its views and pictures, into ``build/g7500_eco2/``
   * - ``make eco2-signoff``
     - the sign-off command and the own checks on the ECO's layout
   * - ``make eco2-masks``
     - the ECO's GDS against release 1.2's, mask by mask
   * - ``make eco2-timing``
     - endpoint slack of release 1.2 and 1.3 in both modes at SS and FF

Release 1.4
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it does
   * - ``make lp-place``
     - release 1.4 through placement into ``build/lp/layout/`` (``LP_VARIANT=lp_base`` the baseline, or an attempt of the power record, in ``build/NAME/``)
   * - ``make lp-layout``
     - release 1.4 to GDS, its views in ``build/lp/views/`` and its pictures
   * - ``make lp-views``
     - release 1.4's hand-off views alone, from its built layout
   * - ``make lp-signoff``
     - the sign-off command and the own checks on release 1.4's layout
   * - ``make lp-release``
     - the sign-off command's release run of release 1.4
   * - ``make lp-power``
     - the sign-off command's power check alone on a layout of release 1.4 or its record
   * - ``make lp-estimate LP_STAGE=...``
     - the flow's power estimate of a stage (``LP_CORNER=SS`` for the leakage at SS)
   * - ``make lp-settings-compare``
     - release 1.4's settings file against the power record's chain of files

Release 1.5
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it does
   * - ``make compact-place``
     - release 1.5 through placement into ``build/compact/layout/`` (``COMPACT_VARIANT=compact_x1`` and the like a trial of ``runs/x1_compact_trials.rst``, in ``build/NAME/``)
   * - ``make compact-layout``
     - release 1.5 to GDS, its views in ``build/compact/views/`` and its pictures
   * - ``make compact-signoff``
     - the sign-off command and the own checks on release 1.5's layout
   * - ``make compact-release``
     - the sign-off command's release run of release 1.5
   * - ``make compact-floorplan-check-test``
     - the floorplan check with release 1.5's rules fed release 1.0's arrangement on the compact outline and two exchanged scan pins, which it must reject
   * - ``make compact-pins``
     - the compact pin table written again from release 1.0's

Release 1.6
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - What it does
   * - ``make sram6-source``
     - release 1.1's copy with the patches of ``eco/sram6`` in ``build/sram6/src/``
   * - ``make sram6-bench``
     - the locked bench's runs on the patched copy
   * - ``make sram6-synth``, ``make sram6-eq``
     - synthesis of the patched copy into ``build/sram6/synth/`` and its proof against the RTL
   * - ``make sram6-function``, ``make sram6-mutants``
     - the sign-off command's lock, design, bench and coverage steps, and its mutants, on the level
   * - ``make sram6-place``
     - release 1.6 through placement into ``build/sram6/layout/`` (``SRAM6_VARIANT=sram6_y1`` and the like a trial of ``runs/y1_sram6_trials.rst``, in ``build/NAME/``)
   * - ``make sram6-layout``
     - release 1.6 to GDS, its views in ``build/sram6/views/`` and its pictures
   * - ``make sram6-signoff``, ``make sram6-checks``
     - the sign-off command and the own checks on release 1.6's layout, or the own checks alone
   * - ``make sram6-clock-tree``
     - the clock tree's insertion and skew by the project's check
   * - ``make sram6-release``
     - the sign-off command's release run of release 1.6
   * - ``make sram6-floorplan-check-test``
     - the floorplan check with release 1.6's rules fed trial Y4 (both wrappers in a 20 um channel below 20 um), which it must reject
   * - ``make sram6-wrapper-test``, ``make sram6-protocol``
     - the wrapper's unit bench, and the protocol checker over the locked bench's runs with the scan case
   * - ``make sram6-mutants-new``
     - the mutant campaign over the patch's new lines
   * - ``make ci-sram6``
     - CI's part for release 1.6: placement, ``--early``, the placed netlist's proof and the floorplan check with its self-test

Sign-off runs
-------------

A sign-off run with a record is made by ``make signoff`` with the run's name and the record flag. Run R12
was made by ``make signoff RUN_NAME=R12 SIGNOFF_FLAGS=--record THREADS=8``, and the earlier runs took the
same form.

====  ==================================================
Run   Releases built
====  ==================================================
R13   1.0 to 1.6
R12   1.0 to 1.5
R11   1.0 to 1.5, before release 1.5's timing setting
R10   1.0 to 1.4
R9    1.0 to 1.3
R8    1.0 to 1.2
R6    1.0 and 1.1
R4    1.0 alone
====  ==================================================
