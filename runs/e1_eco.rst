E1: the post-route ECO stage on R2's routed database
====================================================

The ECO stage (``flow/phmm_engine/eco.tcl``, stage ``9_eco``) was first run on a copy of R2's routed
database (``8_route`` of commit e682905), with the constraints that carry the SRAM check derate of D1 and
the route stage's parasitics from the open extractor. Those constraints give R2's layout two hold misses at
FF, both at SRAM write data. The stage ran on four threads.

.. code-block:: text

   figure                         routed     router        eco
   fast hold WNS (ps)               -2.4       -0.7       10.1
   hold misses                         2          1          0
   hold   u_boundary_0.u_macro/wd_in[7]                      -2.4        0.7       38.4
   hold   u_cost_table.u_macro/wd_in[14]                     -1.7       -0.7       25.3
   cells added 858, of which 0 hold buffers at pins
   cells resized 540, moved 1, removed 0
   nets routed again 2617, and 0 more around router violations in 1 routes
   router violations 0
   wiring faults 0

The repair took 48 s, 13.5 s of it in detailed routing. The open extractor read the result at +9.1 ps of
hold at FF and +52.1 ps of setup at SS, with no miss. A second run of the stage on its own output found no
miss, wrote "no misses: the database is passed through unchanged", and left its database, DEF and netlist
byte-identical to its inputs.

Hold repair runs to the flow's 10 ps margin once any end misses, so it adds far more cells than the misses
alone need (858 buffers for two ends, with 40 ends under the margin). A variant that put buffers only in
front of the two pins mended them with two cells, but needed three routing rounds, and the open extractor
then showed a new miss of 0.5 ps at ``u_boundary_1.u_macro/wd_in[7]``. The stage therefore repairs with the
timer first and keeps the pin buffers for ends that repair leaves.

Not checked in E1: equivalence of the ECO netlist and sign-off. Both are checked on R3, whose ECO stage
repaired one miss.
