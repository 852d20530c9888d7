R12, RL8 and RL9: sign-off of release 1.5 with its timing setting
=================================================================

R12
---

R12 was ``make signoff RUN_NAME=R12 SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit bb9e433,
with a copy of the lock beside it and an environment of ``PATH``, ``HOME``, ``FLOW_HOME`` and
``PYTHON_EXE`` alone. It built all six configurations from the RTL, ran the sign-off command and every own
check on all six layouts and the unit tests, and then the release runs of releases 1.4 (RL8) and 1.5
(RL9). It differs from R11 in release 1.5's setting ``inputs_one_by_one`` (commit d391bdd, run C2 in
``c2_joint_inputs.rst``), with which release 1.5 was laid out again. It took 154 minutes and gave
these verdicts, the last two the release runs':

.. code-block:: text

   SIGNOFF PASS phmm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS phmm_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS phmm_engine_g7500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN phmm_engine_g7500_eco2 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS phmm_engine_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS phmm_engine_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS phmm_engine_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS phmm_engine_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff``'s last line was ``signoff: 9 steps, 0 failed``, and it exited 0.

Releases 1.0 to 1.4 came out as in R11: their final DEFs and GDS are byte for byte R11's (sha256 compared
file by file; release 1.4's DEF is R10's own, 343a3adcaf78d232...), ``--record`` left their rows of
``runs/signoff.csv`` unchanged, and every own check passed on their five layouts, the correlation within
5 ps on each. Release 1.3 is OPEN on the one ``tool:`` row of ``signoff/pending``, tried again with the
sign-off command 1.6d as the machine's notice asks for every ``tool:`` row, with the same result.

Release 1.5
~~~~~~~~~~~

Release 1.5's final DEF is byte for byte the one built in the working tree at d391bdd (run X4,
sha256 fbb7e944...), and differs from R11's. Its sign-off passed every check (record not applicable,
since R12 wrote its 15 figures to ``runs/signoff.csv``; faults not applicable, since its function is
release 1.1's). Its goals and frozen check:

.. code-block:: text

   PASS  goals        4 of 4 items passed
           bench_bound_pct 91.4 (at most 100); die_area_um2 23410 (at most 23860);
           logic_power_mw 15.328 (at most 15.728); cell_area_um2 7444.4 (at most 7794)
   PASS  frozen       2 of 2 items passed
           ports 0 changes; pin_order 0 changes

Setup at SS was +43.0 ps (PE 4's delete loop), hold at FF +8.0 ps functional (a scan link inside PE 7) and
+7.0 ps in scan shift (``s_axis_tdata[104]`` into the loader's skid buffer), +19.9 ps at SS, the clock-pin
slew at TT 44.5 ps and the port skew of clk 26.7 ps against 62.5 ps. The static IR drop was 0.88% on VDD,
DRC found no marker beyond a stock block's, and LVS was clean (0 of 53,514 nets open, no short).

Every own check on release 1.5's layout passed: the scan shift of all eight chains of 1,162 flops,
four-state power-up on the RTL and the final netlist, the SLVT share (4.64%, 2,301 of 49,606 cells), the
per-PE delete loop at SS and FF (worst setup +42.9 ps in PE 4, worst hold +35.3 ps in PE 2, no
exception), the clock tree at SS and FF (clk 237.6 to 301.2 ps and 63.6 ps of skew at SS, 137.1 to
175.1 ps at FF), the per-PE table (``doc/timing_pe_compact.rst`` is its copy), the correlation, the view
check (all 292 signal pins on release 1.1's edges and in its order, the outline 193.536 by 120.96 um, clk
at 1,250 ps) and its self-test, the floorplan check (utilization 61.1%, the array 52.0% at the floorplan
and 60.9% routed, every region under 65%, release 1.0's pin order, 8 chains of 1,162), the path classes
at SS and FF, and the spare-cell check (455 gates in 65 kits, every PE and unit holding some, no
functional cell more than 21.0 um from one) and its self-test. The correlation's excerpt:

.. code-block:: text

   corner check  sign-off      flow    diff  endpoint
   SS     setup      43.0      42.9    -0.0  u_pe_array.gen_pe[4].u_pe.delete_q[11]$_DFF_P_/D
   SS     setup      43.8      43.8    -0.1  u_pe_array.gen_pe[14].u_pe.delete_q[4]$_DFF_P_/D
   FF     hold        8.0       7.0    -1.0  u_stream_loader.skid_data_q[104]$_DFFE_PP_/D
   FF     hold        9.2       8.1    -1.1  u_stream_loader.skid_data_q[101]$_DFFE_PP_/D
   largest difference 1.1 ps over 30 paths, tolerance 5.0 ps
   correlation: pass

Against R11's layout of release 1.5, the relayout has 364 fewer placed cells (49,606), 45.6 um2 less cell
area, 0.002 mW less logic power, 2.4 ps less setup slack at SS (+43.0 against +45.4 ps, PE 4's delete
loop now the worst), 2.6 ps more hold slack at FF in the functional mode and 0.9 ps more in scan shift, and clock insertion 237.6 to 301.2 ps
against 236.8 to 297.2 ps. Every figure of ``runs/signoff.csv`` but the compact level's stayed.

Release runs
------------

RL8 and RL9 were R12's last steps, ``signoff run signoff/phmm_engine_lp.toml --release`` and
``signoff run signoff/phmm_engine_compact.toml --release`` on R12's build. Both passed
every check (``SIGNOFF PASS phmm_engine_lp: 30 passed`` and ``SIGNOFF PASS phmm_engine_compact: 30
passed``), the record check of each against the figures in ``runs/signoff.csv``: release 1.4's unchanged
since R10, release 1.5's those that R12 wrote (17 of 17 items each). Releases 1.4 and 1.5 are signed
off, and every own check passes on both.

CI
--

``.ci/run`` on a clean clone of bb9e433 with an empty environment but for ``PATH`` took 909 s while R12
shared the machine and ended ``ci: 11 passed, 0 failed``; on a clean clone of 42c0343, which holds these
records, on an idle machine it took 726 s with the same 11 passed.

Not run or left open
--------------------

- Release 1.3 stays OPEN on its ``tool:`` row.
- Trials X0 to X3 were not built again with the new setting; their figures stay those of
  ``x1_compact_trials.rst``, built with the router's default.
