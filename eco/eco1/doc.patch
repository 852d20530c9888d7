--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -141,7 +141,7 @@
 Scan
 ----
 
-Full scan runs in eight chains of 1,157 or 1,158 flops from ``scan_in[k]`` to ``scan_out[k]``, shifted at
+Full scan runs in eight chains of 1,162 flops from ``scan_in[k]`` to ``scan_out[k]``, shifted at
 100 MHz with ``scan_en`` high. ``scan_en`` also opens every clock gate, the divider's included, so the
 divided clock equals ``clk`` while shifting. ASAP7's scan flops have only an inverted output, so a chain
 inverts the data of every flop that follows an odd number of inversions. The scan shift simulation in
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -334,6 +334,13 @@
    * - [15:0]
      - Score S, or 0xFFFF for a malformed pair or a pair scored without a valid table
 
+A word of a well-formed pair scored with a valid table is an underflow word when its score S is 0xFFFF,
+the code for probability zero. Such a pair gets it when every term of its score saturates at all ones,
+because its paths are too unlikely for the format or because a cost or D0 of all ones makes them
+impossible. UNDERFLOW_COUNT counts these words, so the host can tell how many of its 0xFFFF words were
+underflows. The score word itself carries no mark, so a single word can be attributed only by reading the
+counter before the next 0xFFFF word is transferred.
+
 Register file
 -------------
 
@@ -376,16 +383,14 @@
      - RESET_COUNT
      - RO, write clears
      - Core resets seen, one per assertion of ``rst_n`` that begins outside an AXI4-Lite reset
+   * - 0x01C
+     - UNDERFLOW_COUNT
+     - RO, write clears
+     - Underflow words transferred on the score port
 
 Every register resets to zero except ID and CONFIG, and table_valid and busy, which reflect the core.
 The counters are 32 bits wide and saturate at all ones.
 
-Release 1.1 differs from this document in the register file alone. It adds UNDERFLOW_COUNT at 0x01C, which
-counts score words of well-formed pairs scored with a valid table whose score is 0xFFFF, so that 0x01C is
-mapped. It also states when a counter read or clear takes each event, by ``clk`` edge. The ports and every
-other register are unchanged. The 1.1 interface is this document with ``eco/eco1/doc.patch`` applied
-(``make eco-source`` writes it to ``build/eco1/src/doc``).
-
 busy is a register on ``clk``. It is high while the loader holds or drops a packet, a pair is queued or
 has cost lookups left, or a score entry is reserved for a word not yet transferred. It rises at the first
 ``clk`` edge after the first beat of a packet is transferred and stays high without a gap up to the edge
@@ -393,9 +398,13 @@
 and after a core reset inside a packet until the beat with TLAST has passed.
 
 ERROR_COUNT adds the errors of the loader (malformed packets) and of the sequencer (pairs scored without a
-valid table), and counts both when they fall in one cycle. RESET_COUNT does not count a core reset that
-begins while the register file is in reset, so it reads zero after power-on, whichever reset pin is released
-last. RESET_COUNT takes each core reset within two ``axil_clk`` edges of the reset taking effect.
+valid table), and counts both when they fall in one cycle. UNDERFLOW_COUNT counts a score word only if its
+pair was well formed and scored with a valid table and its score is 0xFFFF, and never counts the word of a
+malformed pair or of a pair scored without a valid table. Such a pair is counted in ERROR_COUNT when the
+loader or the sequencer finds it, as before, whether or not its word is transferred later. An underflow word
+is counted by PAIR_COUNT as well. RESET_COUNT does not count a core reset that begins while the register
+file is in reset, so it reads zero after power-on, whichever reset pin is released last. RESET_COUNT takes
+each core reset within two ``axil_clk`` edges of the reset taking effect.
 
 .. list-table:: Access rules
    :header-rows: 1
@@ -415,21 +424,26 @@
    * - Write to an unmapped address
      - SLVERR, ignored
 
-An address is mapped only if it equals one of the seven offsets, so an unaligned address such as 0x009
-is unmapped.
+An address is mapped only if it equals one of the eight offsets 0x000 to 0x01C, so an unaligned address
+such as 0x009, and every address from 0x020 up, is unmapped.
 
 One write and one read can be outstanding. A write needs its address and its data, which can arrive in
 either order or together, and the response follows both. The slave takes no new write address or data until
 the previous write response has been transferred, and no new read address until the previous read data has
 been transferred. A new write address or data, or a new read address, is taken one ``axil_clk`` edge after
 the previous response has been transferred at the earliest. Each core event (a score word transferred, an
-error) is counted exactly once although the register file samples on every second ``clk`` edge.
+underflow word transferred, an error) is counted exactly once although the register file samples on every
+second ``clk`` edge.
 
 A read samples its register at the second ``axil_clk`` edge after its address handshake (the value held
 just before that edge), and ``s_axil_rvalid`` rises at that edge. A write takes effect at the second
 ``axil_clk`` edge after the later of its address and data handshakes, and ``s_axil_bvalid`` rises at
 that edge.
 
+Measured in core events, a counter read whose address handshake is at ``axil_clk`` edge H returns every
+event of a ``clk`` edge before H and none of H or later. A counter clear whose later handshake is at H
+removes every event of a ``clk`` edge before H and keeps every event of H or later.
+
 Memories
 --------
 
@@ -499,16 +513,20 @@
        ``enable`` is set again, and is not dropped. Pairs already loaded are scored. ``s_axis_tready`` falls
        within four ``clk`` edges of the write taking effect
    * - AXI4-Lite write and read of one register in one cycle
-     - The read returns the value before the write
+     - The read returns the value before the write, UNDERFLOW_COUNT included
    * - Counter cleared by a write in the cycle of an increment
-     - The counter reads 1 afterwards
+     - The clear applies first and the increment is kept, so the counter reads the events of ``clk``
+       edges from H on (see the read and clear rule above). Two underflow words at H and H + 1 leave
+       UNDERFLOW_COUNT at 2, and words at H - 1 and H leave it at 1
    * - Counter at all ones and an increment
-     - It stays at all ones
+     - It stays at all ones. This holds for UNDERFLOW_COUNT as for every counter
    * - Error set by the core in the cycle of a W1C write
      - The error bit stays set. An error of a ``clk`` edge from H on, H being the write's later handshake,
        stays set, and an earlier one is cleared, as for a counter clear
    * - Two core events in successive ``clk`` cycles
      - Both are counted. The counter may step by 2 between two reads
+   * - Two underflow words transferred in successive ``clk`` cycles
+     - Both are counted by UNDERFLOW_COUNT and by PAIR_COUNT
    * - Write address and write data in different cycles
      - Either order. The write takes effect when both have arrived and the response follows
    * - AXI4-Lite access during a core reset
@@ -541,7 +559,8 @@
      - Abandoned without score words and without errors. A score word not transferred before the reset
        took effect is lost
    * - Score word transferred at the edge at which the reset takes effect
-     - Delivered. Whether PAIR_COUNT counts it is free
+     - Delivered. Whether PAIR_COUNT counts it is free. An underflow word there is counted by
+       UNDERFLOW_COUNT exactly when PAIR_COUNT counts it
    * - Register file, table contents, table-valid, in-packet flag
      - Kept. RESET_COUNT adds one for each assertion of ``rst_n``
    * - First beat after the reset ends
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -169,10 +169,12 @@
 A pair starts only when its packet is wholly loaded and an entry of the score output is reserved for it, so
 a blocked score port stops the array and never overwrites a score. The output has two entries, and two pairs
 can hold reservations at once. A malformed pair, or a pair whose table-valid sample is clear, takes an entry
-too and gives 0xFFFF without running the array. Strips of one pair never overlap, but a pair's first strip
-can enter the array while the previous pair's last strip is still in it. A strip starts when the previous
-strip's last boundary write has completed and its own costs are at the PEs. While a pair runs, the loader
-fills the other read buffer and haplotype slot.
+too and gives 0xFFFF without running the array. The accumulator marks each word whose pair ran the array and
+summed to 0xFFFF as an underflow word, and the mark travels with the word through both output entries to the
+transfer. Strips of one pair never overlap, but a pair's first strip can enter the array while the previous
+pair's last strip is still in it. A strip starts when the previous strip's last boundary write has completed
+and its own costs are at the PEs. While a pair runs, the loader fills the other read buffer and haplotype
+slot.
 
 Cycle bound
 ~~~~~~~~~~~
@@ -269,8 +271,9 @@
 clocks its own reset synchronizer at power-on.
 
 The two clocks are synchronous. Paths between them are timed and have no synchronizer. Core events that
-the register file counts are one-cycle pulses in ``clk``, and the transfer into the ``axil_clk`` domain
-counts each pulse exactly once. This relies on ``axil_clk_phase`` toggling every cycle.
+the register file counts are one-cycle pulses in ``clk`` (a score word transferred, an underflow word
+transferred, a loader error, a sequencer error), and the transfer into the ``axil_clk`` domain counts each
+pulse exactly once. This relies on ``axil_clk_phase`` toggling every cycle.
 
 Every clock gate is the RVT cell ``ICGx2_ASAP7_75t_R`` inside the ``clock_gate`` wrapper, the one RVT
 cell in the design, because the platform ships a simulation model for it. Besides the divider's gate, each
@@ -461,12 +464,3 @@
 flow takes the frozen outline from its settings (``frozen_outline``) and no longer sizes it from the
 netlist. After the freeze, an RTL change needs a reason from a report, a review or a failing test, and the
 reason is recorded in the run records.
-
-Release 1.1
------------
-
-Release 1.1 is release 1.0 with one register added, UNDERFLOW_COUNT, made as a functional ECO on the
-routed release 1.0 database. The accumulator marks each word whose pair ran the array and summed to all
-ones, and the register file counts marked words as it counts PAIR_COUNT. The ports, the outline, the
-macros and the power grid are unchanged. The 1.1 specification is this document with
-``eco/eco1/doc.patch`` applied, and the ECO flow is described in the integration notes.
