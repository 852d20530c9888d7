R13, RL10 to RL12: sign-off of release 1.6
==========================================

R13
---

R13 was ``make signoff RUN_NAME=R13 SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of commit
79342bf, with a copy of the lock beside it and an environment of ``PATH``, ``HOME``, ``FLOW_HOME``,
``PYTHON_EXE`` and ``TMPDIR`` alone. During its first step (release 1.0) the clone was fast-forwarded to
3347234, which changes only ``flow/sram6.mk``: the macro list, macro models and simulation sources that
release 1.6's own checks take. No layout input changed, and release 1.6's step ran after it. R13 built all
seven configurations from the RTL, ran the sign-off command and every own check on all seven layouts and
the unit tests, and then the release runs of releases 1.4 (RL10), 1.5 (RL11) and 1.6 (RL12). It took
173 minutes and gave these verdicts, the last three the release runs':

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

``make signoff``'s last line was ``signoff: 11 steps, 0 failed``, and it exited 0.

Releases 1.0 to 1.5 came out as released. Release 1.4's final DEF is R10's own (343a3adcaf78d232...) and
release 1.5's R12's (fbb7e944...); ``--record`` left every row of ``runs/signoff.csv`` but release 1.6's
unchanged, so the figures of releases 1.0 to 1.5 equal their records. Every own check passed on their six
layouts. Release 1.3 is OPEN on the one ``tool:`` row of ``signoff/pending``, tried again with the sign-off
command 1.6d as the machine's notice asks for every ``tool:`` row, with the same result.

The final DEFs and GDS of releases 1.5 and 1.6 are those that the working tree built at 8871468, whose
floorplan change (a pair of one column) came after R13's commit (sha256 fbb7e944... and a68ccc98... for
release 1.5, 2c2843bb... and 90a4b5cb... for release 1.6).

Release 1.6
~~~~~~~~~~~

Release 1.6's final DEF is byte for byte build Y8's of the working tree (``y1_sram6_trials.rst``). Its
sign-off passed every check; R13 wrote its 15 figures to ``runs/signoff.csv``. Its goals and frozen
check:

.. code-block:: text

   PASS  goals        4 of 4 items passed
   PASS  frozen       3 of 3 items passed
   figures: bench_bound_pct=91.4 synth_cells=44541 die_area_um2=23410 core_area_um2=23306
     cell_area_um2=7514.8 wire_length_um=3.1381e+05 power_mw=47.683 period_ns=1.25
     setup_slack_ns=0.043373 hold_slack_ns=0.001861 logic_power_mw=14.774

The frozen check compared ``ports``, ``pins`` and ``outline`` with release 1.5's final DEF. Setup at SS was
+43.4 ps, hold at FF +1.9 ps in both modes (at ``u_read_buffer_1.u_macro/wd_in[42]``) and +19.9 ps at
SS, the clock-pin slew at TT 55.5 ps, the skew of clk 47.0 ps and its latency 264.1 ps in sign-off at SS. The
static IR drop was 0.86% on VDD, DRC found no marker beyond a stock block's, and LVS was clean. The
mutants check caught 29 of 30 over all modules and 20 of 20 in control logic; its one survivor (the read
enable's qualifier stuck at 1 in ``strip_sequencer.sv``) is caught by the derivative's protocol checker.

Every own check on release 1.6's layout passed: the scan shift of all eight chains (1,183 or 1,184
flops), four-state power-up on the RTL and the final netlist, the SLVT share (4.93%), the per-PE delete
loop at SS and FF (worst setup +43.3 ps in PE 10, worst hold +34.9 ps in PE 13, no exception), the clock
tree at SS and FF (clk 266.3 to 316.2 ps and 50.0 ps of skew at SS, 151.4 to 192.4 ps at FF), the per-PE
table (``doc/timing_pe_sram6.rst`` is its copy), the correlation (within 0.2 ps over 30 paths), the view
check (all 292 signal pins equal to release 1.5's by name, layer and place, and the clock arcs reported
against release 1.5's) and its self-test, the floorplan check (every region under 65% once routed, the
wrapper region 51.3%), the path classes at SS and FF, and the spare-cell check (448 gates in 64 kits, no
functional cell more than 21.7 um from one) and its self-test. In the unit tests the floorplan check
rejected trial Y4, the protocol runs passed 13 of 13, and the mutant campaign over the new code caught
74 of 74.

Release runs
------------

RL10, RL11 and RL12 were R13's last steps, ``signoff run signoff/NAME.toml --release`` for
``phmm_engine_lp``, ``phmm_engine_compact`` and ``phmm_engine_sram6`` on R13's build. All three passed
every check (30 each), the record check of each against ``runs/signoff.csv``: releases 1.4's and 1.5's rows
unchanged since R10 and R12, release 1.6's those that R13 wrote (17 of 17 items). Release 1.6 is signed
off, and every own check passes on its layout.

Not run or left open
--------------------

- Release 1.3 stays OPEN on its ``tool:`` row.
- Release 1.6's hold at FF is +1.9 ps, against release 1.5's +8.0 and +7.0 ps.
- Trial Y9 (design review B4) was laid out while R13 ran and is not part of it.
