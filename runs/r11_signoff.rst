R11, RL6 and RL7: sign-off of release 1.5
=========================================

R11
---

R11 was ``make signoff RUN_NAME=R11 SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit cb40198,
with a copy of the lock beside it and an environment of ``PATH``, ``HOME``, ``FLOW_HOME`` and
``PYTHON_EXE`` alone. It built release 1.0 from the RTL, the ECO of release 1.1, the 937.5 MHz grade, the
metal-only ECO of release 1.3, release 1.4 and release 1.5, ran the sign-off command and every own check on
all six layouts, the unit tests (the register file's saturation test, the settings comparison of release
1.4 and the floorplan check's self-test of release 1.5, each with its self-test), and then the release
runs of releases 1.4 (RL6) and 1.5 (RL7). It took 131 minutes and gave these verdicts, the last two
the release runs':

.. code-block:: text

   SIGNOFF PASS phmm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS phmm_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS phmm_engine_g7500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN phmm_engine_g7500_eco2 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS phmm_engine_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS phmm_engine_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS phmm_engine_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS phmm_engine_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` now runs every step and counts those that fail. Its last line was
``signoff: 9 steps, 1 failed``: the step of release 1.5's sign-off, whose own checks failed on the
correlation alone (below), so ``make signoff`` exited 2.

Releases 1.0 to 1.4 came out as in R10: ``--record`` left their rows of ``runs/signoff.csv`` unchanged, and
release 1.3 is OPEN on the one ``tool:`` row of ``signoff/pending``, tried again with the sign-off command
1.6d as the notice of this work asked, with the same result. Release 1.4's final DEF is byte for byte R10's
own (sha256 343a3adcaf78d232...), now built from ``lp.tcl`` alone, and every own check passed on the five
layouts as in R10.

Release 1.5
~~~~~~~~~~~

Release 1.5's sign-off passed every check (record not applicable, since R11 wrote its 15 figures to
``runs/signoff.csv``; faults not applicable, since its function is release 1.1's). Its goals and frozen
check:

.. code-block:: text

   PASS  goals        4 of 4 items passed
           bench_bound_pct 91.4 (at most 100); die_area_um2 23410 (at most 23860);
           logic_power_mw 15.33 (at most 15.728); cell_area_um2 7490 (at most 7794)
   PASS  frozen       2 of 2 items passed
           ports 0 changes; pin_order 0 changes

Setup at SS was +45.4 ps (PE 14's delete loop), hold at FF +5.4 ps functional and +6.1 ps in scan shift,
the clock-pin slew at TT 46.8 ps and the port skew of clk 27.1 ps against 62.5 ps. The static IR drop was
0.88% on VDD, DRC found no marker beyond a stock block's, and LVS was clean. The final DEF is byte for
byte the one that trial X3 built in the working tree (``runs/x1_compact_trials.rst``).

The own checks on release 1.5's layout passed but one: the scan shift of all eight chains of 1,162 flops,
four-state power-up on the RTL and the final netlist, the SLVT share (4.18%, 2,090 cells), the per-PE
delete loop at SS and FF (worst setup +44.3 ps in PE 14, worst hold +46.2 ps in PE 5, no exception), the
clock tree at SS and FF (clk 236.8 to 297.2 ps and 60.5 ps of skew at SS, 134.8 to 172.4 ps at FF), the
per-PE table (``doc/timing_pe_compact.rst`` is its copy), the view check (all 292 signal pins on release
1.1's edges and in its order, the outline 193.536 by 120.96 um, clk at 1,250 ps) and its self-test, the
floorplan check (utilization 61.1%, the array 52.0% at the floorplan and 61.3% routed, every region under
65%, release 1.0's pin order, 8 chains of 1,162), the path classes at SS and FF, and the spare-cell check
(455 gates in 65 kits, every PE and unit holding some, no functional cell more than 22.4 um from one) and
its self-test. The correlation failed:

.. code-block:: text

   SS     setup      52.3      45.7    -6.6  u_pe_array.gen_pe[13].u_pe.delete_q[13]$_DFF_P_/D
   SS     setup      54.7      47.8    -6.9  u_pe_array.gen_pe[14].u_pe.insert_q[6]$_DFF_P_/D
   largest difference 6.9 ps over 30 paths, tolerance 5.0 ps
   correlation: FAIL

The other 28 paths agreed within 1.3 ps. On PE 14's path both timers were given the same libraries,
netlist, SPEF and constraints in one session each, and every arc agreed within 0.4 ps but the B1 arc of
``_051179_`` (``AO33x2_ASAP7_75t_L``), 65.9 ps in the router's timer against 57.6 ps in OpenSTA. The
router's delay calculation shows why: its table value is the sign-off timer's (54.25 ps against 54.21 ps
at 61.2 ps input slew), and it adds 7.85 ps for inputs that switch together. PE 13's path carries the same
kind of adder, up to 6.45 ps on an ``AO32x1_ASAP7_75t_R``. The router has no setting that leaves it out, so
the miss stands in ``signoff/pending`` with its figure; the flow reads these paths pessimistically and
never the other way, and the check itself is unchanged.

Release runs
------------

RL6 and RL7 were R11's last steps, ``signoff run signoff/phmm_engine_lp.toml --release`` and
``signoff run signoff/phmm_engine_compact.toml --release`` on R11's build. Both passed
every check, the record check of each against the figures that R11 wrote to ``runs/signoff.csv``
(release 1.4's unchanged since R10). Releases 1.4 and 1.5 are signed off; release 1.5's own checks leave
the correlation open.

CI
--

``.ci/run`` on a clean clone of cb40198 with an empty environment but for ``PATH`` took 937 s while R11
shared the machine and ended ``ci: 13 passed, 0 failed``; on a clean clone of bc63440 on an idle machine
it took 1,226 s, over the aim of 20 minutes, with the same 13 passed. From 6220f15 the grade, release 1.4
and release 1.5 run as levels side by side, and a clean clone of 6220f15 on an idle machine took 889 s
(``ci: 11 passed, 0 failed``, the three levels now one step). Its new step, release 1.5 as a level, placed the
compact layout, passed ``signoff run --early`` on it (``SIGNOFF PARTIAL``, 5 passed), proved the placed
netlist equal to release 1.1's RTL, passed the floorplan check, saw the floorplan check's self-test reject
release 1.0's arrangement on the compact outline (array_density and region_density) and two exchanged scan
pins (pin_order), and compared release 1.4's settings file with the power record's chain (114 settings
equal; the self-test's changed slew aim failed).

Not run or left open
--------------------

- The first starts of R11 and CI, at 00:10, stopped when the disk filled with earlier builds; both were
  run again from fresh clones after the space was freed, and the figures above are from those runs.
- The correlation miss above stands in ``signoff/pending``.
