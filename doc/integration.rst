Integration of phmm_engine
==========================

``phmm_engine`` is a flat hard macro of 204.768 by 129.6 um (1.58:1) in ASAP7, with its origin at the
lower left corner and no symmetry. A chip top arrays 32 copies, each fed by the dispatch fabric on its west
side and by the end of the clock spine at its northeast corner. The ports, packets and registers are
defined in the interface document (Interface of phmm_engine), and the function in the specification.

Views
-----

``make views`` builds the hand-off views from the routed database into ``build/views/``. None of them is
committed, and every one is rebuilt from the repository. The views of the signed-off layout come from run
R2 (commit e682905), whose sign-off ended in SIGNOFF PASS.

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
     - extracted parasitics
   * - ``phmm_engine.sdc``
     - the functional constraints of the block

Each timing model is written in a session with its one corner loaded, from a copy of the functional
constraints without ``set_driving_cell``. With both corners in one session, the fast model takes the slow
clock-to-output, which would hide hold misses at the top. Because the block is flat, no timing across a
hierarchy inside it has to be closed.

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

``clk`` is the 800 MHz core clock. The block's clock tree reaches every register and SRAM clock pin
between 279 and 329 ps after the ``clk`` pin at SS (160 to 202 ps at FF), and the registers of the divided
clock at 299 to 300 ps, against limits of 350 and 420 ps, with 49 ps of skew against 80 (run R2). The top must balance its spine to the block's pin, taking the insertion delay from the
timing models.

``axil_clk_phase`` must toggle on every ``clk`` cycle and be high in the cycle before each rising edge of
the divided clock. The block divides ``clk`` by two with a clock gate and uses the phase only to align
that gate, so all 32 copies run their register files in phase with the dispatcher. The AXI4-Lite port is
timed against the divided clock with 1,250 ps of outside delay in each direction, and the dispatcher must
drive and sample it on the divided clock's rising edges.

``rst_n`` and ``s_axil_aresetn`` are asynchronous at the pins, active low, and must each be held for at
least four cycles of their clock. Each passes a two-flop synchronizer in its own domain, so the port's
ready and valid outputs fall on the second or third edge after the pin. At power-on both resets are
asserted together, which also clears the cost table's valid bit and the loader's in-packet flag.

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

The block draws from its M9 VDD and VSS straps. The 3% static IR-drop limit covers the whole supply path,
so the block's own drop and the top's drop to the block's pins add. The block's own drop, fed over all its
M9 straps, is 0.93% (6.5 mV) at 54.9 mW on the workload (run R2, an estimate because the SRAM power is the
specification's figure), so the top must keep its own share to 2.07%.

Scan
----

Full scan runs in eight chains of 1,157 or 1,158 flops from ``scan_in[k]`` to ``scan_out[k]``, shifted at
100 MHz with ``scan_en`` high. ``scan_en`` also opens every clock gate, the divider's included, so the
divided clock equals ``clk`` while shifting. ASAP7's scan flops have only an inverted output, so a chain
inverts the data of every flop that follows an odd number of inversions. The scan shift simulation in
``checks/`` traces each chain and reports its inversion.

Margins to watch
----------------

Hold at FF has 2.7 ps to spare beyond the 8 ps hold uncertainty, at the write data of a boundary SRAM
(run R2). The sign-off command's notes on closing ASAP7 designs ("closing", section "asap7, at 20,000 cells and
more") report hold inside a block 4 to 6 ps worse in flat timing at a top than in the block alone, so the
top should time the block flat, with the block's netlist and SPEF, before it relies on the timing models
for hold. The SRAMs' timing views are typical only and carry a 10% derate each way, so every
path through them is an estimate.
