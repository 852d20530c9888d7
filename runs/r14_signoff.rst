R14 and the trials of the loader repair
=======================================

R14
---

R14 was ``make signoff RUN_NAME=R14 SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of 972e66c, the
first run with the loader repair (f4a806f), the free ``scan_en`` in the shift constraints (6c2a03d), the
folded bench runs (5b1c872) and release 1.3's new patch plan (972e66c). It was stopped in its third step,
and gives no verdict on any release.

Release 1.0's sign-off ended ``SIGNOFF FAIL phmm_engine: 28 passed; failed: gatesim``. Gate simulation of
the final netlist from the random start seed1 failed every run at cycle 6:

.. code-block:: text

   BENCH FAIL test=registers cycle 6: s_axil_aresetn low for 3 edges but awready 0 wready 0 bvalid 1 arready 0 rvalid 1

The bench counted divided edges from the first ``clk`` edge, before the divider had locked to the phase.
From 3aa218a it counts them four cycles after the first power-on, and the sign-off command's bench,
gatesim, mutants and faults checks then passed on the same netlist (24 of 24 gate simulations).

Release 1.1's frozen check failed on its list of removed gates (``placement: 136 changes``, ``listed: 110
frozen.except names that match no change``), which named the gates of the earlier release 1.0 layout.
From aafa5ce the list is written by ``make eco-frozen-list``. The clone was fast-forwarded to aafa5ce
during the second step, and that step was stopped.

Release 1.2's frozen check then failed on 271 pins and 246 places in the pin order. Release 1.0's own
layout had left its pins to the pin placer, which moved them with the new netlist, while the later
releases take release 1.0's pin table. From 96fa85b release 1.0 also places its pins from that table.
R14 was stopped there, since every later release compares its pins with release 1.0's final DEF.

Trials
------

The trial layouts were built in the working tree with 8 layout threads and timed by the sign-off command
with ``--only timing`` or ``--only slack``, and the project's shift check (``make shift-timing``) timed
shift mode at FF in the open timer. The layouts of releases 1.2, 1.4, 1.5 and 1.6 were built at
f4a806f and rebuilt at 96fa85b byte for byte (final DEF sha256 bff3af39..., 01567330..., eab337c8...,
67a449b5...). Release 1.0's figures are those of its layout at 5ddba14, with the pins from the table.

.. list-table::
   :header-rows: 1

   * - Release
     - Setup at SS
     - Hold at FF, both modes
     - Registers behind clock gates with a shift hold check
     - Worst shift hold from ``scan_en``
   * - 1.0 (5ddba14)
     - +60.3 ps
     - +3.6 ps
     - not run on this layout (3,370 of 3,370 on the trial with placed pins)
     - not run on this layout (+24.4 ps on the trial)
   * - 1.2
     - +46.1 ps
     - +8.9 ps
     - 3,405 of 3,405
     - +27.8 ps
   * - 1.4
     - +62.3 ps
     - +3.6 ps
     - 3,405 of 3,405
     - +61.6 ps
   * - 1.5
     - +36.3 ps
     - +0.3 ps
     - 3,405 of 3,405
     - +49.4 ps
   * - 1.6
     - +27.8 ps
     - +8.4 ps
     - 4,125 of 4,125
     - +29.4 ps

With ``scan_en`` held at 1, as the shift constraints held it before, the open timer gave 0 of 3,370 gated
registers of release 1.0 a hold check (the shift check's self-test).

On the trial of release 1.0 with placed pins, the own checks ran once: scan shift, power-up (also at the
minimum), SLVT share, clock tree, shift timing and floorplan passed, and two missed. The correlation with
sign-off was 8.3 and 9.9 ps apart on two setup endpoints in PEs 12 and 8, the flow pessimistic, because
releases 1.0 to 1.4 keep the router's timing of inputs that carry one signal. The view check found the path
from ``s_axis_tdata[0]`` to ``table_valid_q`` 342.80 ps at the top against 352.15 ps in the block at SS
(4.89 ps apart at FF), over its 3 ps tolerance, the timing model pessimistic. Its endpoint is the new
table-valid clear, behind three hold buffers at the port.

W1
--

W1 was ``signoff run signoff/phmm_engine.toml -j 8`` on release 1.0's layout in the working tree at 5ddba14,
with no file changed, not in a clean clone and without ``--record``. It ended ``SIGNOFF FAIL phmm_engine:
29 passed; failed: record``. Only the record check failed, because ``runs/signoff.csv`` still holds R4's
figures of the layout before the repair:

.. code-block:: text

   fail timed_endpoints: 48004, recorded as 38694 (within 774)
   fail exceptions: 3, recorded as 4 (within 0.02)
   fail excepted_endpoints: 6, recorded as 4 (within 0.02)
   fail wire_length_um: 3.3482e+05, recorded as 3.102e+05 (within 6.2e+03)

Every other check passed: setup +60.3 ps at SS, hold +3.6 ps at FF in both modes, clock skew 58.8 ps,
clock-pin slew 41.1 ps, 53,426 placed cells, 7,786.7 um2 of cells, 54.977 mW on the workload, static IR
drop 0.92%, no DRC marker beyond a stock block's, gate simulation 24 of 24, mutants 100% and 100%. W1 signs
nothing off; a ``--record`` run in a clean clone must.

Not run: a whole sign-off of any release at 96fa85b or later in a clean clone, the own checks on the
current layouts, the release runs, and sign-off's timing of release 1.1 and 1.3 on the current layouts.
