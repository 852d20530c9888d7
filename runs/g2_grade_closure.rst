G2: closure of the 937.5 MHz grade
==================================

Trial T1 (``runs/g1_grade_trial.rst``) met setup with release 1.0's flow and the grade's synthesis, so
closure was about the parts that T1 lacked: the pins of the 800 MHz grade, the spare cells, and hold at FF
5 ps beyond the uncertainty in both modes. Each attempt ran through routing in the working tree on top of
commit 976f055, with 8 layout threads. Figures are the flow's, from the open extractor's parasitics of
the routed stage, which sign-off has matched within 1.5 ps (run C1 and the correlation check).

Pins
----

T1's pins came from the placer, which put 276 of the 292 signal pins elsewhere than release 1.0 did, so
its LEF could not stand in for the 800 MHz grade's. ``flow/lib/pin_table.py`` writes release 1.0's final
pins as ``place_pin`` commands (``flow/phmm_engine/pins_release_1_0.tcl``, generated and committed), and
the grade's floorplan reads them in place of the placer. From T4 on, the frozen check and the view check
find every pin equal.

Spare cells
-----------

T2 placed a kit of seven gates and, in every second kit, an SDFHx1 with its clock pin tied low. Placement
stopped on its own constraint check:

.. code-block:: text

   ERROR: constraints leave endpoints untimed: Warning: There are 31 unclocked register/latch pins.

A register whose clock pin is tied is unclocked to the timer whatever the constraints say (case analysis
and ``set_disable_timing`` on the cell left the warning in place), and sign-off's ``constrained`` check
asks for a clean ``check_setup``. A spare flop on the clock tree would add a sink to it, which the grade's
brief rules out. The kit therefore holds no flop.

T3 placed kits of INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1 and AO22x1, each on its own TIELOx1,
on a 14.58 um grid. The spare-cell check found them bunched below y = 86 um: the PEs are fenced regions,
and legalization moves every cell that is not a member out of a fence, so PEs 0 to 6, 9 and 10 had no
spare and the worst functional cell lay 65.9 um from one. From T4 on, a kit inside a PE's fence joins
that PE's group, a grid point over a macro moves to the nearest free point beside it, and one more kit is
placed amid the registers of the register file, the loader, the sequencer and the accumulator.

=====  =====  =======  ==============  =================================  =====================
Trial  Pitch  Kits     Spare cells     Units with none                    Worst distance to one
=====  =====  =======  ==============  =================================  =====================
T3     14.58  73       511, 1.02%      PE 0 to 6, 9, 10                   65.9 um
T4a    14.58  73       511             none                               25.1 um (beside a macro)
T4b    13.5   98       686, 1.37%      register file                      20.2 um
T4     16.2   79       553, 1.11%      none                               17.6 um
=====  =====  =======  ==============  =================================  =====================

T4a had the fences fixed but still skipped grid points over macros, T4b tried a finer grid without the
kits of the named units. T4, with all three changes, is the grade's layout. Shares are of the placed logic
cells at placement, spare cells and ties included.

Hold
----

Release 1.0's flow repairs hold to 10 ps after the tree and only misses after routing, and ended with
3.0 ps beyond the uncertainty at FF in the functional mode and 0.6 ps in shift (run R4). T1 ended at
+6.7 ps in both modes at FF.

=====  ======================================  ============  ==========  =========  =========  ==========
Trial  Hold repair                             Hold buffers  Cells at    SS setup   FF hold    FF hold
                                               at the tree   the tree    routed     routed     shift
=====  ======================================  ============  ==========  =========  =========  ==========
T1     10 ps after the tree                    not kept      53,947      +34.2      +6.7       +6.7
T2     16 ps after the tree                    8,055         59,097      +49.2      +1.6       +1.6
T3     10 ps, routed ends below 6 ps repaired  not kept      56,006      +37.7      +10.1      +10.1
T4     as T3                                   4,610         55,319      +47.3      +7.5       +7.5
=====  ======================================  ============  ==========  =========  =========  ==========

A 16 ps margin after the tree (T2) cost 3,445 more hold buffers than T4's 10 ps and did not survive routing: the worst
end at FF fell to 1.6 ps. The routed stage now counts an end below ``eco_hold_floor`` as a miss (6 ps in the
grade, 1 ps above the aim for correlation, and 0 in releases 1.0 and 1.1, whose flow is unchanged). In T3
it found two SRAM write-data pins at 3.6 and 5.3 ps and repaired them to 32.8 and 35.9 ps, at a cost of
540 cells and 8.5 ps of setup, since its hold repair takes every end below the 10 ps margin. T4's routed
layout had no end below 6 ps and passed through unchanged. T3 and T4 also carry the spare cells, so their
cell counts are not comparable with T1's.
