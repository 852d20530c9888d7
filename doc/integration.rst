Integration of phmm_engine
==========================

``phmm_engine`` is a flat hard macro of 207.36 by 129.6 um (1.6:1) in ASAP7, with its origin at the lower
left corner and no symmetry. A chip top arrays 32 copies, each fed by the dispatch fabric on its west
side and by the end of the clock spine at its northeast corner. The ports, packets and registers are
defined in the interface document (Interface of phmm_engine), and the function in the specification.

Views
-----

``make views`` builds the hand-off views from the routed database into ``build/views/``. None of them is
committed, and every one is rebuilt from the repository. From the loader repair on, every release's
views come from a new layout, signed off by run R15 (commit 717176c); section "Layouts after the loader
repair" gives what changed for a top, and the figures of the later sections that name earlier runs are
those of the layouts before the repair, which must not be mixed with the new views. ``make view-check``
reads the views back as the chip top
will (see "Views checked at a top" below).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``phmm_engine.gds``
     - layout, kit cells as instances, SRAMs as abstracts
   * - ``phmm_engine.lef``
     - abstract: outline, pins, supply pins on the M9 straps, and obstructions over the whole die on M1 to M9, so the top routes nothing across the block
   * - ``phmm_engine.slow.lib``
     - timing model at SS (0.63 V, 100 C)
   * - ``phmm_engine.fast.lib``
     - timing model at FF
   * - ``phmm_engine.v``
     - final netlist, scan chains stitched
   * - ``phmm_engine.slow.spef``, ``phmm_engine.fast.spef``
     - extracted parasitics, the same file at both corners, since ASAP7 has one set of extraction rules
   * - ``phmm_engine.func.sdc`` (also as ``phmm_engine.sdc``)
     - the functional constraints as the timer holds them after the clock tree
   * - ``phmm_engine.shift.sdc``
     - the scan shift constraints in the same form, with ``scan_en`` left free so that both arms of every
       scan mux and clock gate are timed

Each timing model is written in a session with its one corner loaded, from a copy of the functional
constraints without ``set_driving_cell``, so that the FF model carries only FF figures. The two SDC views
name no library, source no file and hold no absolute path, and read at either corner. Because the block is
flat, no timing across a hierarchy inside it has to be closed.

The timing models include the block's 5% derate in their setup and hold arcs but not in their
clock-to-output arcs, so the top must set ``set_timing_derate -early 0.95 -late 1.05`` as the block does.
Without it, paths out of the block read about 21 ps (SS) and 12 ps (FF) optimistic. On the AXI4-Lite
ports the block's own timing takes reconvergence credit from its internal reference register, which the
models cannot carry, so the models are pessimistic there by about 27 ps at SS and 16 ps at FF.

Layouts after the loader repair
-------------------------------

Run R15 laid every release out again with the loader repair and signed releases 1.0, 1.1, 1.2, 1.4, 1.5
and 1.6 off; release 1.3 stays OPEN on its ``tool:`` row (``runs/r15_signoff.rst``). Outline, pins, ports
and pin order are those of each release before (release 1.0's pin table; release 1.5's on the compact
outline), and the frozen checks of releases 1.1 to 1.6 compared them with their reference's new final
DEF (release 1.3's failing only its M1 item, the ``tool:`` row). Every other view is new: netlist, GDS, SPEF, timing models and SDC. A top must take the
timing, the clock arcs and the test patterns afresh.

.. list-table::
   :header-rows: 1

   * - Release
     - ``clk`` insertion at SS (own check), skew in sign-off
     - Clock-pin slew at TT
     - Hold at FF, func and shift
     - Scan chains
   * - 1.0
     - 273.4 to 337.3 ps, 58.8 ps
     - 41.1 ps
     - +3.6 and +3.6 ps
     - 1,157 or 1,158 flops
   * - 1.1
     - 273.5 to 337.4 ps, 58.9 ps
     - 41.1 ps
     - +3.7 and +3.7 ps
     - 1,162 or 1,163 flops
   * - 1.2 and 1.3
     - 263.4 to 327.0 ps, 57.2 ps
     - 43.8 ps
     - +8.9 and +8.9 ps
     - 1,162 or 1,163 flops
   * - 1.4
     - 251.7 to 323.4 ps, 63.7 ps
     - 57.1 ps
     - +3.5 and +3.5 ps
     - 1,162 or 1,163 flops
   * - 1.5
     - 236.6 to 302.1 ps, 61.2 ps
     - 60.0 ps
     - +0.3 and +0.3 ps
     - 1,162 or 1,163 flops
   * - 1.6
     - 267.9 to 335.2 ps, 62.2 ps
     - 53.4 ps
     - +8.4 and +8.4 ps
     - 1,183 or 1,184 flops

The shift SDC has always left ``scan_en`` free at the hand-off; sign-off now times shift mode that way
too, so the hold figures above cover every register behind a clock gate. Each chain's order is new and
is written by the scan shift check beside each level's build (``build/checks/scan`` for release 1.0).
The view check passed on every release in R15, each path through a port within 1.53 ps of the block at SS.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``clk``, ``rst_n``, ``axil_clk_phase``
     - northeast corner (north edge)
     - M5
   * - ``s_axis_*``, ``m_score_*``, ``s_axil_*``
     - west
     - M4
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
   * - ``VDD``, ``VSS``
     - M9 straps across the block
     - M9

Signals use M1 to M7 only. M8 and M9 carry the block's power mesh, and the top connects to the M9 straps.

Clocks and resets
-----------------

``clk`` is the 800 MHz core clock, and the chip's clock spine must deliver it to the ``clk`` pin at the
northeast corner. The block's own tree then spends 276 to 326 ps at SS (161 to 199 ps at FF) to every
register and SRAM clock pin, against a limit of 350 ps, and reaches the divided clock's registers at 297 to
299 ps at SS (178 to 180 ps at FF), against 420 ps. Skew over every sink is 49.5 ps at SS and 37.9 ps at
FF, against 80 ps (run R4, the project's clock-tree check), and 44.6 ps in sign-off. The top balances its spine to the block's pin and takes
the insertion delay from the timing models, whose clock arcs carry it.

``axil_clk_phase`` must toggle on every ``clk`` cycle and be high in the cycle before each rising edge of
the divided clock. It is timed like a stream input, 500 ps before the clock at most and 0 ps after it at
least. The block divides ``clk`` by two with a clock gate and uses the phase only to align that gate, so
all 32 copies run their register files in phase with the dispatcher. The AXI4-Lite port is timed against
the divided clock with 1,250 ps of outside delay in each direction, and the dispatcher must drive and
sample it on the divided clock's rising edges.

``rst_n`` and ``s_axil_aresetn`` are asynchronous at the pins, active low, and must each be held for at
least four cycles of their clock. Each passes a two-flop synchronizer in its own domain, so the port's
ready and valid outputs fall on the second or third edge after the pin. At power-on both resets are
asserted together, which also clears the cost table's valid bit and the loader's in-packet flag. In
functional timing each reset has a 1,250 ps bound to its synchronizer and no hold check. In scan shift
the top must hold both resets steady, and ``rst_n`` then has a hold check of its own, met by 0.6 ps at FF
in the block alone (run R4), so the top must not drive it early relative to ``clk``.

Port budgets
------------

The budgets count from the mean clock arrival at the block's port registers, with a BUFx4_ASAP7_75t_R
driving each input and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` (in)
     - 500 ps
   * - ``s_axis_tready`` (out)
     - 560 ps
   * - ``m_score_data``, ``m_score_valid`` (out)
     - 560 ps
   * - ``m_score_ready`` (in)
     - 500 ps
   * - ``s_axil_*`` (both ways, against the divided clock)
     - 1,250 ps

Power
-----

The block draws from ten VDD and ten VSS straps on M9, which run across the whole block, and the top
connects its grid to them. The 3% static IR-drop limit covers the whole supply path, so the block's own
drop and the top's drop to the block's pins add. The block's own drop, fed over all its M9 straps, is
0.97% (6.8 mV) on VDD and 0.89% on VSS at 54.9 mW on the workload (run R4, an estimate because the SRAM power is the specification's
figure), so the top must keep its own share to 2.03%.

Placement at the top
--------------------

The LEF blocks M1 to M9 over the whole die, and the block needs no halo of its own: its rows stop one row
inside the north and south edges, and every row has its taps. Copies can abut on their north, south and east
edges as far as the block is concerned. The west edge carries 272 pins on M4 and the south edge 17 on M5,
so the top must leave its own routing channel in front of each. Each copy's origin should lie on a
multiple of 0.432 um in x and 2.16 um in y, as the outline does, so that its M4 and M5 pins stay on the
top's tracks.

Scan
----

Full scan runs in eight chains of 1,157 or 1,158 flops from ``scan_in[k]`` to ``scan_out[k]``, shifted at
100 MHz with ``scan_en`` high. ``scan_en`` also opens every clock gate, the divider's included, so the
divided clock equals ``clk`` while shifting. ASAP7's scan flops have only an inverted output, so a chain
inverts the data of every flop that follows an odd number of inversions. The scan shift simulation in
``checks/`` traces each chain and reports its inversion.

Views checked at a top
----------------------

``make view-check`` loads the LEF and each timing model into a top with one instance of the block. In run
R4 the LEF matched the frozen outline, every one of the 292 ports was a LEF pin on its edge and layer (272
west on M4, 17 south on M5, 3 at the northeast corner on M5), and the timing models and LEF agreed on every
pin. In each model ``clk`` clocks setup and hold arcs on 175 inputs and clock-to-output arcs on 81 outputs.
A path through ``s_axis_tdata[0]``, ``m_score_data[0]``, ``s_axil_wdata[0]`` and ``s_axil_rdata[0]``
timed at the top agreed with the block's own flat timing within 1.2 ps at SS and 0.9 ps at FF, and the FF
model's hold and clock-to-output figures were its own.

Release 1.1
-----------

Release 1.1 adds one register, UNDERFLOW_COUNT at offset 0x01C, and changes nothing else that the chip
top sees: the ports, pins, outline, macros, power grid and port budgets are those of release 1.0, and the
frozen check of run R6 holds them equal to release 1.0's final layout. The top takes these from 1.1:

- the views of ``build/eco1/views/``, written by ``make eco-layout`` from the ECO's routed database in the
  same form and under the same names as 1.0's. The GDS, netlist, SPEF and timing models change. The LEF
  and the shift SDC are those of 1.0 byte for byte, and the functional SDC differs only in the reference
  register of the AXI4-Lite budgets (``pair_count_q[12]`` in place of ``rdata_q[0]``), which the
  constraints pick by clock arrival.
- the register map of the 1.1 interface, in which 0x01C is mapped and answers OKAY. Software that relies
  on the SLVERR of release 1.0 at 0x01C, for example to tell the releases apart, reads the counter
  instead.
- eight scan chains of 1,162 flops each, where release 1.0 had 1,157 or 1,158. The 39 new flops are
  stitched into the chains, so the test patterns of the top must be generated again from the 1.1 netlist.

Hold at FF has 3.8 ps beyond the uncertainty in the functional mode and 0.4 ps in scan shift in 1.1 (run
R6), against 3.0 ps and 0.6 ps in 1.0 (next section). The shift margin fell because the new flops moved
the mean clock arrival at the port registers from which the reset input's budget counts.

Margins to watch
----------------

Hold at FF has 3.0 ps to spare beyond the 8 ps hold uncertainty in the functional mode and 0.6 ps in
scan shift (run R4). The sign-off command's notes on closing ASAP7 designs (section "asap7, at 20,000 cells
and more") report hold inside a block 4 to 6 ps worse in flat timing at a top than in the block alone, so
the top should time the block flat, with the block's netlist and SPEF, before it relies on the timing
models for hold. The SRAMs' timing views are typical only, so the constraints derate their delays by 10%
each way and lengthen their setup and hold check times by 10%, and every path through them, the SRAM
power and the IR drop are estimates.

The 937.5 MHz grade
-------------------

Release 1.2 adds a second grade of the block, ``phmm_engine_g7500``, for a core clock of 937.5 MHz
(``doc/grade_g7500.rst``). It has release 1.1's function and register map and is a drop-in for the
800 MHz grade: its module name, ports, pins, pin order, pin layers and outline are the same, and the
view check of run R8 found its LEF's outline and all 292 signal pins equal to release 1.1's. Cells,
macros' clocks and wires are its own, so the netlist, GDS, SPEF and timing models must not be mixed with
the 800 MHz grade's. ``make grade-layout`` writes its views to ``build/g7500/views/``, in the form and
under the names of release 1.0's.

The same as in the 800 MHz grade:

- the outline (207.36 by 129.6 um), the 292 pins with their edges, layers and places, and the LEF,
- the SRAMs, their places and the power grid with its ten VDD and ten VSS straps on M9,
- the port budgets in time (500 ps in and 560 ps out on the stream and score ports, 1,250 ps on the
  AXI4-Lite ports against ``axil_clk``, 2.5 ns on the scan ports), the 5% derate and the uncertainties,
- eight scan chains of 1,162 flops each, as in release 1.1, and the shift constraints.

What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - 937.5 MHz grade (run R8)
     - 800 MHz grade, release 1.1 (run R6)
   * - ``clk``, ``axil_clk``
     - 1,066.6 ps, 2,133.2 ps
     - 1,250 ps, 2,500 ps
   * - Reset inputs' max delay
     - 1,066.6 ps
     - 1,250 ps
   * - Setup at SS, hold at FF (functional, shift)
     - +47.5 ps, +7.9 ps and +8.0 ps
     - +77.3 ps, +3.8 ps and +0.4 ps
   * - ``clk`` insertion at SS, skew
     - 267 to 333 ps, skew 58.3 ps in sign-off and 66.1 ps over every sink
     - 276 to 326 ps, skew 44.6 ps in sign-off
   * - Placed cells
     - 56,844, of which 553 spare gates and 79 tie cells
     - 53,546
   * - Vt mix of the placed cells
     - 97.5% LVT, 2.5% SLVT, 33 RVT clock gates
     - 98.4% LVT, 1.5% SLVT
   * - Power on the workload
     - 64.8 mW, of which 43.8 mW the SRAMs at 937.5/800 of their specified figures
     - 55.0 mW
   * - Static IR drop, the block's own
     - 1.14% on VDD, 1.05% on VSS
     - 0.97% on VDD

The top's own IR-drop share for the grade is therefore 1.86% of the 3% limit. The block's 5% derate
belongs at the top for the clock-to-output arcs, as for the 800 MHz grade (section "Views" above).

Spare cells
~~~~~~~~~~~

The grade carries 79 kits of spare gates for metal-only ECOs, each of INVx2, BUFx2, NAND2x1, NOR2x1,
AOI21x1, OAI21x1 and AO22x1 (all LVT) with its inputs on the kit's own TIELOx1 and its outputs open. They
are named ``spare_<kit>_<cell>`` (for example ``spare_12_nand2``), and the tie cells ``spare_<kit>_tie``
on the net ``spare_<kit>_low``. The kits stand on a 16.2 um grid over the rows outside the macros, inside
every PE and beside the macros, with one more amid the register file, the loader, the sequencer and the
accumulator, so no functional cell lies more than 17.6 um from a spare gate (run R8). They take no part in
the scan chains or the clock tree, and they hold no flop. An ECO reconnects a kit's pins from its tie
net to the new logic, and must keep any unused input tied.

Release 1.3
-----------

Release 1.3 changes the register file of the 937.5 MHz grade in metal alone, on two of its spare gates.
The 800 MHz grade keeps release 1.1's register file, so the two grades now differ there, while their pins,
outline and every other behaviour stay the same. The 1.3 interface is ``doc/interface.rst`` with the
patches of ``eco/eco1`` and ``eco/eco2`` (``make eco2-source`` writes it to
``build/g7500_eco2/src/doc``).

.. list-table::
   :header-rows: 1

   * - Access
     - 937.5 MHz grade, release 1.3
     - Releases 1.0 to 1.2, both grades
   * - Write to ID (0x000) or CONFIG (0x004)
     - SLVERR whatever the strobes, and ignored
     - OKAY, ignored
   * - CONFIG
     - 0x0000_0110: revision 0x01 in [15:8], 16 PEs in [7:0]
     - 0x0000_0010: zero in [15:8]
   * - Every other access
     - as in release 1.1
     - as in release 1.1 (release 1.0 answers SLVERR at 0x01C)

A driver reads CONFIG[15:8] to know which write response to expect, and probes 0x01C for
UNDERFLOW_COUNT, since revision 0x00 covers releases with and without it. A chip-level register test that
writes every register and expects OKAY must expect SLVERR at ID and CONFIG on this grade.

The same as in release 1.2 of the grade: every cell and its place, spare gates, ties, taps and fill
included, the clock tree, the outline, the 292 pins, the power grid, the masks V0, M1 and V4 to M9 with
their vias, the constraints of both modes (byte for byte) and the port budgets. The LEF holds release
1.2's lines, with the supply pins' shapes listed in another order after the DEF's round trip. Masks V1, M2, V2, M3, V3 and M4 change, because
11 nets are routed again between M2 and M4 (``runs/k1_metal_eco.rst``). The GDS, netlist, SPEF and
timing models are new files under the names of release 1.2's, so they must not be mixed with release
1.2's: ``make eco2-layout`` writes them to ``build/g7500_eco2/views/`` with ``manifest.txt``, which gives
the release, the checksum of each file and whether it equals release 1.2's.

The ECO used ``spare_4_ao22`` and ``spare_75_oai21``. The other 551 spare gates of the 79 kits are left,
every kit keeps at least six of its seven gates, and no functional cell lies more than 17.6 um from a free
spare gate. Kit 4 has no free AO22 and kit 75 no free OAI21 any more.

Timing at the top is release 1.2's to within the re-extraction of the 11 nets: R9 gave setup +47.5 ps at
SS and hold +7.9 ps at FF in sign-off, as for release 1.2, and the view check read the new timing models
at a top within 1.21 ps (SS) and 0.85 ps (FF) of the block (``runs/r9_signoff.rst``). The block's
sign-off of release 1.3 ended SIGNOFF OPEN, not PASS, on one item: the sign-off command counts each new
V1 via as a change of the M1 mask, which the mask comparison shows unchanged (``signoff/pending``).

Release 1.4
-----------

Release 1.4 is the 800 MHz engine laid out afresh for the logic's power, as a drop-in for release 1.1
(``runs/l1_power_record.rst``). ``make lp-layout`` writes its views to ``build/lp/views/`` in the form and
under the names of release 1.0's; ``make lp-views`` writes the views alone from a built layout.

Identical to release 1.1:

- the function: release 1.1's RTL (the copy that ``make eco-source`` writes), with its register map,
  UNDERFLOW_COUNT included, its cycle behaviour and its bench; the netlist is release 1.1's synthesis,
  proved equal to that RTL,
- the module name, the 292 pins with their edges, layers, places and order, and the outline (frozen
  against release 1.0's final DEF, which release 1.1 kept; the view check compares the LEF's outline and
  pins with release 1.1's),
- the SRAMs and their places, the power grid, the floorplan and the PE regions,
- the constraints of both modes, byte for byte (``constraints/phmm_engine.func.sdc`` and
  ``constraints/phmm_engine.shift.sdc``), the port budgets, derates and uncertainties,
- eight scan chains with the shift constraints.

What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 (run R10)
     - Release 1.1 (run R9)
   * - Cells
     - 50,627 placed, with 560 spare gates and 80 tie cells in 80 kits, 7,504.9 um2
     - 53,546, no spares, 7,794.0 um2
   * - Clock tree
     - BUFx4f to BUFx12 at the clusters of up to 32 registers, BUFx12 in the trunk; insertion 276 to
       347 ps at SS, skew 63.1 ps in sign-off, clock-pin slew 53.6 ps at TT
     - BUFx12 throughout, clusters of up to 16; insertion 276 to 326 ps, skew 44.6 ps, slew 40.1 ps
   * - Thresholds
     - 66.9% RVT (where slack allowed, by the size and threshold recovery), 28.7% LVT, 4.4% SLVT (from
       synthesis)
     - 98.4% LVT, 1.5% SLVT, 33 RVT clock gates
   * - Setup at SS, hold at FF (functional, shift)
     - +48.4 ps; +7.9 ps and +7.9 ps
     - +77.3 ps; +3.8 ps and +0.4 ps
   * - Scan chains
     - eight of 1,162 flops, stitched by location over the new placement, so each chain's order is new
     - eight of 1,162 flops in release 1.1's order
   * - Static IR drop, the block's own
     - 0.91% on VDD
     - 0.97% on VDD

Power on the released workload at the sign-off command's power corner (TT), by group, in mW:

.. code-block:: text

   group               release 1.4   release 1.1
   internal               26.936        28.576
   switching               5.723         6.082
   leakage                 1.067         1.102
   clock                   2.852         4.321
   sequential              7.384         7.589
   combinational           5.206         5.566
   macro (SRAMs)          37.485        37.484
   power_mw               52.927        54.961
   logic (power_mw - macro_power_mw)
                          15.442        17.476

The SRAMs are unchanged: 18.3 mW of their own Liberty power, nearly all of it their clock pins on every
edge, and the specification's 19.2 mW allowance. A top that budgets 32 engines saves 2.0 mW each,
65 mW in all, at the typical corner.

The netlist, GDS, SPEF and timing models are new files under the names of release 1.0's and must not be
mixed with release 1.1's. The timing models differ from release 1.1's in their arcs (new clock tree and
cells), not in pins or outline. As for the other releases, the 5% derate belongs at the top for the
clock-to-output arcs (section "Views" above). The scan chains' order is new, so a test program for
release 1.1 needs the chain order of release 1.4 (``build/lp/checks/scan`` writes it with the scan
shift check).

Release 1.4 carries release 1.2's spare kits (INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1 and AO22x1
with a TIELOx1 each, on the same grid and in the same units; section "Spare cells" above), and one more
kit amid PE 8, which the grid left without one in this placement: 80 kits, 560 gates, every PE and unit
holding some and no functional cell more than 17.6 um from one (run R10). They serve metal-only changes of
the 800 MHz engine that start from this layout.

Release 1.5
-----------

Release 1.5 is release 1.4's engine on a compact outline, for chip tops that want the engine smaller
(``doc/compact.rst``). It is a derivative, not a drop-in: the outline and the places of the pins differ, so
the chip top's tile pitch and pin access change. ``make compact-layout`` writes its views to
``build/compact/views/`` in the form and under the names of release 1.0's.

Identical to release 1.4:

- the function: release 1.1's RTL (the copy that ``make eco-source`` writes) and its synthesis, proved
  equal to that RTL, with its register map, cycle behaviour and bench,
- the module name, the 292 ports, each pin's side, layer and size, and the order of the pins along each
  edge (frozen against release 1.0's final DEF; the view check compares the LEF's pins with release 1.1's
  by name, direction, layer, edge and order),
- the constraints of both modes, byte for byte, with their port budgets, derates and uncertainties,
- the SRAMs, their orientation and their order from west to east, the power grid's rules, release 1.4's
  clock-tree, repair and recovery settings, and release 1.2's spare-kit rule,
- eight scan chains with the shift constraints.

What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5 (run R12)
     - Release 1.4 (run R10)
   * - Outline
     - 193.536 by 120.96 um, 23,410.1 um2 (3,584 sites by 448 row pitches, 446 rows), 61.2% of the frozen
       RTL's first synthesis
     - 207.36 by 129.6 um, 26,873.9 um2 (3,840 sites by 480 row pitches, 478 rows), 53.3%
   * - Northeast pins (x, y of the pin's centre, um)
     - ``axil_clk_phase`` 181.548, ``rst_n`` 181.644, ``clk`` 181.74, at y 120.918
     - 195.372, 195.468 and 195.564, at y 129.558
   * - South pins (x, um)
     - ``scan_in[0..4]`` 0.78 to 1.164, ``scan_out[0..7]`` 8.124 to 12.348, ``scan_in[5..7]`` 20.988 to
       21.18, ``scan_en`` 21.996, at y 0.042
     - 0.78 to 1.164, 13.068 to 20.172, 34.572 to 34.764 and 36.3
   * - West pins
     - the same 272 places as release 1.4's (y 0.78 to 87.18 um, x 0.042)
     - -
   * - SRAM places (x of each column, um)
     - read buffers 25.056, cost table and haplotype 61.776, bank 0 82.512 and 119.232, bank 1 139.968
       and 176.688, all from y 0 as released
     - 38.88, 75.6, 96.336 and 133.056, 153.792 and 190.512
   * - Array
     - the north band's two rows, the turn and the boundary banks' channels above 20 um, with the score
       accumulator in PE 15's fence
     - the north band's two rows and the turn
   * - Cells
     - 49,606 placed, with 455 spare gates and 65 tie cells in 65 kits, 7,444.4 um2
     - 50,627 placed, with 560 spare gates in 80 kits, 7,504.9 um2
   * - Clock tree
     - insertion 237.6 to 301.2 ps at SS, skew 58.6 ps in sign-off, clock-pin slew 44.5 ps at TT
     - 276.3 to 346.5 ps, 63.1 ps, 53.6 ps
   * - Setup at SS, hold at FF
     - +43.0 ps; +8.0 ps functional, +7.0 ps in scan shift
     - +48.4 ps; +7.9 ps
   * - Power on the workload (logic)
     - 52.811 mW (15.328 mW)
     - 52.927 mW (15.442 mW)

The scan chains are stitched by location over the new placement, so their order is new
(``build/compact/checks/scan`` writes it with the scan shift check), and the spare kits stand on the grid of
the smaller rows: 65 kits, every PE and unit holding some (the spare-cell check in run R12). As for every
release, the 5% derate belongs at the top for the clock-to-output arcs (section "Views" above). The
netlist, GDS, SPEF and timing models are new files under the names of release 1.0's and must not be mixed
with another release's.
Releases 1.4 to 1.6 are closed with the router's timer timing the inputs of a gate that carry one signal
one by one, as the sign-off command's timer does (``doc/compact.rst``, section "Timing model"; release 1.4
from the loader repair on); releases 1.0 to 1.3 keep the router's default, which adds a few ps where such
inputs switch together. From the
loader repair on, every release's timing models are written with such inputs timed one by one, as a top's
timer times them: with the default, release 1.0's model of ``s_axis_tdata[0]``, whose path now ends at the
table-valid clear, was 9.8 ps pessimistic at SS and 5.1 ps at FF against the block (view check, working
tree at ae382ef), and with the setting it agrees within 0.6 ps.

Release 1.6
-----------

Release 1.6 is release 1.5 with each boundary bank in one ``fakeram7_256x256`` (``doc/sram6.rst``): six
SRAMs an engine instead of eight. Its outline and pins are release 1.5's exactly, so it drops into release
1.5's tile, but every view is new, because the cells, the clock tree and the wires were laid out again.
``make sram6-layout`` writes its views to ``build/sram6/views/`` under the names of release 1.0's.

Identical to release 1.5:

- the outline, 193.536 by 120.96 um, and the 292 pins by name, layer and place (frozen against release
  1.5's final DEF; the view check compares the LEF's pins with release 1.5's by name, layer and place),
- the function at the ports, bit for bit, with its register map and cycle behaviour,
- the constraints of both modes, byte for byte; the chip top's SDC for the engine does not change.

The six SRAMs are ``u_read_buffer_0`` and ``u_read_buffer_1`` (``fakeram_256x64``), ``u_cost_table``
(``fakeram_256x64``), ``u_haplotype`` (``fakeram7_128x64``) and the boundary banks ``u_boundary_0`` and
``u_boundary_1`` (``fakeram7_256x256``, the macro instance ``u_macro`` in each). Release 1.5's
``u_boundary_0`` to ``u_boundary_3`` (``fakeram_256x128``) are gone, so a chip top's memory list, its
SRAM views and any test of the memories change with it.

What the chip top must take anew and run again:

- GDS, LEF, netlist and SPEF at SS and FF: new files under the old names, never to be mixed with release
  1.5's.
- Liberty at SS and FF: the new clock tree moves every clock arc. Against release 1.5's views the
  clock-to-output arcs moved by -144.8 to +87.7 ps at SS and -71.9 to +46.4 ps at FF, the setup arcs by
  -85.8 to +107.1 ps at SS and the hold arcs by -68.5 to +79.3 ps at SS and -27.5 to +50.5 ps at FF
  (smallest slew and load, the view check's ``clock_arcs.rpt``). The top's timing must be run again with
  the new Liberty and SPEF.
- The scan chains: eight chains of 1,183 or 1,184 flops (release 1.5: 1,162), stitched by location over
  the new placement, so their order is new; the scan shift check writes it. The top's test patterns must
  be generated again.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6 (run R13)
     - Release 1.5 (run R12)
   * - SRAM places (x of each column, um)
     - read buffers 25.056, cost table and haplotype 61.776, bank 0 98.928 (MY), bank 1 160.272 (R0)
     - 25.056, 61.776, bank 0 82.512 and 119.232, bank 1 139.968 and 176.688
   * - Cells
     - 50,277 placed, with 448 spare gates and 64 tie cells in 64 kits, 7,514.8 um2
     - 49,606 placed, with 455 spare gates and 65 tie cells in 65 kits, 7,444.4 um2
   * - Clock tree
     - insertion 266.3 to 316.2 ps at SS, skew 47.0 ps in sign-off, clock-pin slew 55.5 ps at TT
     - 237.6 to 301.2 ps, 58.6 ps, 44.5 ps
   * - Setup at SS, hold at FF
     - +43.4 ps; +1.9 ps in both modes
     - +43.0 ps; +8.0 ps functional, +7.0 ps in scan shift
   * - Power on the workload (logic)
     - 47.683 mW (14.774 mW)
     - 52.811 mW (15.328 mW)

The SRAMs' share of the power is the abstract model's estimate, which charges every macro the same energy
a clock edge whatever its size, so the total falls with two fewer macros (32.909 mW of SRAMs against
37.483 mW in release 1.5) without any real saving being shown. The logic's own figure is the one to compare. As for
every release, the 5% derate belongs at the top for the clock-to-output arcs (section "Views" above).
