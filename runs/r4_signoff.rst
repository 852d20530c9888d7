R4: sign-off of release 1.0
===========================

R4 was ``make signoff RUN_NAME=R4 SIGNOFF_FLAGS=--record THREADS=8`` in a clean checkout of commit
d7a32c3, with the detailed router kept off M1 after R3. The flow ran from synthesis to the GDS and the
views, the ECO stage found no miss on the routed design and passed it through unchanged, and the
sign-off command ended with ``SIGNOFF PASS phmm_engine: 29 passed``. Frozen, antenna (ASAP7 has no antenna
rules), rebuilt, levels and record were not applicable, the last because ``--record`` wrote the new
figures to ``runs/signoff.csv`` in this run instead of comparing them. The figures differ from R1's record
because the outline and the layout changed, and the file in the repository is R4's. Every own check of
``make signoff`` passed after it, and ``make`` exited 0.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 233 s
   PASS  drc          3 of 3 items passed, 1113 s
           note: the deck ran on 55 of the die's 273 windows; --seed draws others
           note: 35066 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 899 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 142 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS phmm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

======================================  ======================  ======================
Figure                                  R2 (204.768 um)         R4 (207.36 um)
======================================  ======================  ======================
Die area (goal 26,873 to 26,874 um2)    26,538 um2              26,874 um2
Setup at SS                             +52.9 ps                +77.3 ps
Hold at SS, functional                  +23.2 ps                +11.1 ps
Hold at FF, functional                  +2.7 ps                 +3.0 ps
Hold at FF, scan shift                  -                       +0.6 ps
Clock latency (mean) and skew           280 ps, 46.5 ps         279 ps, 44.6 ps
Placed cells                            53,243                  53,266
Cell area                               7,779 um2               7,760 um2
Wire length                             314,547 um              310,205 um
Static IR drop, VDD                     0.93%                   0.97%
Power on the workload                   54.9 mW                 54.9 mW
DRC markers beyond a stock block's      0                       0
======================================  ======================  ======================

R2's hold is without the SRAM check derate, and R4's with it. The worst hold at FF in the functional mode
is now a scan input (``u_pe_array.bus_mismatch[1][6]/SI`` from ``scan_in[5]``), and the SRAM write data
follow at +3.8 ps.

The per-PE table of the delete loops, with every PE at both corners, is the timing report "Delete-loop
timing of the PEs", written by ``make pe-table`` in this run. Its worst PEs:

========  ==  ======  ==================
Check     PE  Slack   Startpoint
========  ==  ======  ==================
Setup SS  6   +84.9   ``delete_q[0]``
Hold SS   6   +56.5   ``match_go_q[13]``
Setup FF  11  +589.4  ``active_tge[0]``
Hold FF   6   +19.2   ``match_go_q[13]``
========  ==  ======  ==================

Own checks on R4's layout:

- scan shift through all eight chains of 1,157 or 1,158 flops, and the four-state power-up on the RTL and
  the final netlist: pass;
- SLVT share 1.50% (797 of 53,266 cells): pass;
- clock tree at SS, clk 276.0 to 325.5 ps with 49.5 ps of skew, axil_clk 297.2 to 299.3 ps; at FF, clk
  161.4 to 199.3 ps with 37.9 ps, axil_clk 177.9 to 180.3 ps: pass;
- per-PE delete loops at SS and FF, no exception on any PE path, written to the timing report
  "Delete-loop timing of the PEs": pass (worst setup +84.9 ps at SS in PE 6);
- correlation of the flow with sign-off on 30 endpoints, largest difference 1.5 ps: pass;
- view check, with all 292 ports on their edges and four port paths within 1.2 ps of the block's own
  timing, and its self-test on six damaged copies of the views: pass;
- floorplan check on the final DEF (aspect ratio 1.6000:1, frozen outline, utilization 53.3%) and every
  own check's self-test: pass.

Release run
-----------

After R4, run RL1 was ``signoff run signoff/phmm_engine.toml --release -j 8`` in the same checkout on R4's build,
with the ``runs/signoff.csv`` that R4 had just written. It holds the release bars, so nothing may be open
or pending. It ended with ``SIGNOFF PASS phmm_engine: 30 passed``, with frozen, antenna, rebuilt and levels
not applicable, and the record check now compared R4's figures and passed (16 of 16 items). Release 1.0 is
marked on these two runs.

.. code-block:: text

   PASS  faults       7 of 7 items passed, 214 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS phmm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Thin points, none of which misses a limit:

- Hold at FF has 0.6 ps beyond the 8 ps uncertainty in scan shift, on ``rst_n`` into its synchronizer,
  and 3.0 ps in the functional mode. The ECO stage repairs only misses, so it left both as routed.
- Every SRAM figure is an estimate, because the SRAM views are typical only.
- DRC ran on 55 of 273 windows, as the command draws them, and LVS traces metal only.
- 53,266 placed cells against the planned "about 50,000".
