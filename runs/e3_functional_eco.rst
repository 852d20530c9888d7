E2 and E3: the functional ECO of release 1.1
=============================================

Release 1.1 adds UNDERFLOW_COUNT to release 1.0 as a functional ECO on 1.0's final database
(``make eco-layout``). E2 and E3 ran the ECO stages in the working tree on the release 1.0 layout that
``make final`` rebuilds from commit 0a6599e, with the patched copy of the RTL that landed in 8a3f24a. E2
was the first whole pass, E3 the one whose stage landed in a82f6af. The sign-off figures of E3's layout
come from a sign-off run of every check but the bench's (the bench then still treated 0x01C as
unmapped), and R5 repeated them in full.

Plan
----

Synthesis of the patched copy restructured the whole design: 4,360 of the 9,257 released registers have
a data input of another structure than in the released synthesis, while only 34 changed in function. So
the cones are found by function, not by structure. ``flow/lib/eco_cones.py`` simulates the released final
netlist and the new synthesis netlist on 4,096 random patterns, with registers, ports and macro outputs
as shared inputs, takes every register whose next state differs as changed, and carries its cone from the
new netlist, reusing any net of the released netlist that carries the same values (nets that are nearly
constant under random patterns are never reused). The plan is then applied to a copy of the released
netlist and proved against the new synthesis netlist by the equivalence tool, register by register.

=====  ============================  ==========  ===========  =====================================
Round  Registers changed, added      Gates       Proof        Registers that the proof found different
=====  ============================  ==========  ===========  =====================================
1      20, 39                        249         different    14 (the simulation missed the read data
                                                              of 0x01C, an address that random
                                                              patterns rarely hit)
2      34, 39                        337         equivalent   -
=====  ============================  ==========  ===========  =====================================

The 34 changed registers are the 32 read-data bits, the read response and the write response, whose
decode now maps 0x01C. The 39 added ones are the counter (32), its increment (2), pending and clear
flops, the accumulator's two marks and the transfer pulse. A register that a proof finds different takes
its whole cone from the new netlist in the next round, without reuse.

Layout stage
------------

``flow/phmm_engine/functional_eco.tcl`` works on the released final database and writes the ECO's
routed database as its stage ``8_route``, so that release 1.0's post-route repair, final and view stages
run on it unchanged.

E2 added the cones and removed the 110 gates that they left without a load, and placed the new cells with
every released cell locked, but left two things to the post-route repair stage:

.. code-block:: text

   slew misses                        63         63          0
   hold misses                         1          1          0
   hold   u_axil_regfile.underflow_count_q[7]$_DFF_P_/SI      -20.0      -20.4       30.6
   cells added 778, of which 0 hold buffers at pins
   cells resized 567, moved 0, removed 0
   nets routed again 2530, and 0 more around router violations in 1 routes

The 63 slew misses were the loads of three gates of the released design that the plan reused, one of
which now drove 55 new loads (466 ps of slew against 320 ps). The hold miss was a new scan link, from a
flop to its neighbour on another clock leaf. With any miss the repair stage runs ``repair_design`` over
the whole design, which resized 567 released cells and rerouted 2,530 nets. That is no ECO, so the
functional stage now settles both itself:

- ``repair_design`` runs on the nets that the ECO touched, with every released cell and every other net
  ``dont_touch`` and every released cell locked in place (unlocked, its legalization moved 14 released
  cells). It inserted 10 buffers on 8 nets.
- Each new scan link short of hold gets a buffer in front of its scan input, first on placement estimates
  and again on the routed and extracted layout, since the estimate read link ``underflow_count_q[7]`` at
  +23.1 ps where the routed layout read -3.5 ps. E3 put three buffers on placement estimates and one
  after routing.

E3 then left the repair stage nothing to do:

.. code-block:: text

   cells added 390: 376 of the plan, of which 39 scan flops and 0 tie cells, and 4 hold buffers on scan links
   cells removed 110, resized 0, moved 0
   nets routed again 661
   router violations 0 after 2 routes
   chain lengths before 1158 1157 1157 1157 1157 1157 1157 1157
   chain lengths after 1162 1162 1162 1162 1162 1162 1162 1162
   hold misses                         0
   no misses: the database is passed through unchanged

Each new flop takes the clock leaf of its nearest register that shares its clock in the new netlist (at
0.3 to 1.6 um for the counter bits), and its scan enable from the same register. The flops join the
shortest chain each time, at the link that they lengthen least, never after a chain's last flop, so the
eight chains went from 1,157 or 1,158 flops to 1,162 each.

Bounds of the sign-off goals
----------------------------

The bounds of ``signoff/phmm_engine_eco1.toml`` come from the patched copy's synthesis. Its cones carry
376 cells (337 gates and 39 flops), and release 1.0 placed 1.193 cells for each synthesized one (53,266
for 44,657), for buffering, the clock tree and hold repair. So at most 376 x 1.193 = 449 cells may be
added. Every added cell brings one net of its own and, on average, touches no more than one net of the
released design, so at most 2 x 449 = 898 nets may be rerouted. No released cell may move.

Before and after
----------------

The sign-off figures of E3's layout, from the sign-off command on every check except bench, gate
simulation, coverage, mutants, faults and record, against run R4 of release 1.0:

======================================  ======================  ======================
Figure                                  R4 (release 1.0)        E3 (release 1.1 ECO)
======================================  ======================  ======================
Cells added, removed, resized, moved    -                       390, 110, 0, 0
Nets rerouted                           -                       803
Setup at SS                             +77.3 ps                +77.3 ps
Hold at FF, worst over both modes       +0.6 ps                 +0.4 ps
Cell area                               7,760 um2               7,794 um2
Wire length                             310,205 um              314,713 um
Static IR drop, VDD                     0.97%                   0.97%
Power on the workload                   54.9 mW                 55.0 mW
Equivalence with the patched synthesis  -                       pass
Frozen (ports, pins, pin order,         -                       pass, with the 110 removed cells and 39
outline, placement, clock tree)                                 added flops excepted
DRC markers beyond a stock block's      0                       0
======================================  ======================  ======================

The worst hold is still ``rst_n`` into the first stage of its synchronizer in scan shift at FF. Its budget
counts from the mean clock arrival at the port registers, which the added flops moved, so it lost 0.2 ps.
Sign-off's cell count (signoff's ``synth_cells``) is the patched synthesis's 44,524.

What failed on the way
----------------------

- The stage first failed placement checks on 34 new flops. Their names hold brackets, which the database
  escapes, so they were taken for released cells and locked before legalization.
- The chain trace stopped early on five chains, at inverter pairs that hold repair had put on scan links.
  It now follows inverters as well as buffers.
- E2's repair stage, described above.

Bench of the copy
-----------------

Run B1 ran the sign-off command's design, bench, coverage and mutants checks of the 1.1 configuration on
the patched copy before it landed. All twelve runs passed (the underflow run in 0.64 s of simulation), with
100% of lines and 99.8% of branches (the one branch missed is the counters' saturation) and 30 of 30 and
20 of 20 mutants. No mutant of the draw fell in the new counter logic, so the two faults of the change are
the evidence there: the underflow run caught a mark set on an error's 0xFFFF (``UNDERFLOW_COUNT reads 5
with its read handshake at cycle 666, expected 4``) and a mark lost in the second output entry
(``two underflow words in successive cycles, both transferred: UNDERFLOW_COUNT reads 1 ..., expected
2``). The second is caught only by the run's directed checks of held words, not by its stream with random
stalls, and only 12 of the stream's 3,482 counter reads met an underflow word in flight.

Not checked here
----------------

The bench, gate simulation, coverage, mutants and faults of the 1.1 configuration on the ECO's netlists ran
in R5 and R6 (``r6_signoff.rst``), not on E3.
