Interface of phmm_engine
========================

The engine takes packets on a 128-bit AXI4-Stream input, returns one 32-bit score word per read and
haplotype pair on a valid-ready output, and is controlled through a small AXI4-Lite register file. The
stream and score ports run on the core clock ``clk`` (800 MHz). The register port runs on ``axil_clk``
(400 MHz), which the engine derives from ``clk`` with a clock gate. The number format, the recurrence and
the score are defined in the specification (sections "Number format" and "Recurrence"). This document
defines what is seen at the ports and registers.

Ports
-----

Every stream, score and AXI4-Lite input is captured by a register directly at the port, and every such
output is driven straight from a register. No gate or other logic sits between a port register and its pin.
The one exception is ``m_score_ready``, which also drives the load enable of the two-entry score buffer
through one multiplexer level. A ready that passed a register first would let the buffer present a
transferred word again.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.25 ns. Enters at the northeast corner
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Must be held low for at least four ``clk`` cycles
   * - ``axil_clk_phase``
     - in
     - 1
     - ``clk``
     - Toggles every ``clk`` cycle and is high in the cycle before a rising edge of ``axil_clk``. If it
       stays low, ``axil_clk`` stops, and if it stays high, ``axil_clk`` runs on at half the ``clk`` rate.
       Either way core events can go uncounted
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - Stream beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Engine accepts the beat
   * - ``m_score_data``
     - out
     - 32
     - ``clk``
     - Score word, tag in [31:16] and score in [15:0]
   * - ``m_score_valid``
     - out
     - 1
     - ``clk``
     - Score word valid
   * - ``m_score_ready``
     - in
     - 1
     - ``clk``
     - Host accepts the score word
   * - ``s_axil_aresetn``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low. Must be held low for at least four ``axil_clk`` cycles
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``axil_clk``
     - Write byte address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - Write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``axil_clk``
     - Write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``axil_clk``
     - Write byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - Write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``axil_clk``
     - Write response, OKAY (00) or SLVERR (10)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - ``axil_clk``
     - Write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ``axil_clk``
     - Read byte address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - Read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``axil_clk``
     - Read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``axil_clk``
     - Read response, OKAY (00) or SLVERR (10)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - ``axil_clk``
     - Read data handshake
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable. Also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - Scan chain outputs. Tied low in the RTL, connected when the layout flow stitches the chains

The port timing budgets below are external delays relative to the clock at the port. The outside driver
of every input is a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``s_axis_*``, ``m_score_*``, other functional ports
     - ``func``
     - ``clk``
     - 500
     - 560
   * - ``s_axil_*``
     - ``func``
     - ``axil_clk``
     - 1,250
     - 1,250
   * - every port
     - ``shift``
     - ``clk`` at 10 ns
     - 2,500
     - 2,500

Stream input
------------

A beat is transferred at a rising edge of ``clk`` at which ``s_axis_tvalid`` and ``s_axis_tready`` are
both high. The engine looks at ``s_axis_tdata`` and ``s_axis_tlast`` only in such a cycle, so the host may
insert idle cycles anywhere. ``s_axis_tready`` is low while ``enable`` (register CONTROL) is clear, while a
table packet is held at its header, while both read buffers are taken, and while a core reset is in effect.

A packet is a run of beats that ends with the beat carrying TLAST. Beat 0 is the header.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - Type: 0x01 pair, 0x02 table, any other value unknown
   * - [15:8]
     - Reserved, ignored
   * - [31:16]
     - Tag, returned with the score
   * - [47:32]
     - R, read length, valid 1 to 1,024
   * - [63:48]
     - H, haplotype length, valid 1 to 1,024
   * - [79:64]
     - D0, initial delete cost. The host writes round(16 log2 H)
   * - [127:80]
     - Reserved, ignored

Tag, R, H and D0 are used only in pair packets.

Pair packet
~~~~~~~~~~~

A pair packet is the header, then ceil(R/8) read beats, then ceil(H/32) haplotype beats, with TLAST on the
last beat only. Read beat b holds records 8b to 8b+7, record r of the beat in bits [16r+15:16r]. Haplotype
beat b holds bases 32b to 32b+31, base k of the beat in bits [4k+3:4k]. Records past R and bases past H
in the last beat of each kind are ignored.

.. list-table:: Read record
   :header-rows: 1

   * - Bits
     - Field
   * - [2:0]
     - Read base: 0 A, 1 C, 2 G, 3 T, 4 to 7 N
   * - [8:3]
     - Base quality q, 0 to 63
   * - [15:9]
     - Gap context c, 0 to 127

A haplotype base is four bits with the same codes, and every code of 4 or more is N.

Table packet
~~~~~~~~~~~~

A table packet is the header, then exactly 128 beats, with TLAST on the last one. Beat b holds entry 2b in
bits [63:0] and entry 2b+1 in bits [127:64]. The 256 entries are written to the cost table in order.

.. list-table:: Cost table entries
   :header-rows: 1

   * - Entries
     - [15:0]
     - [31:16]
     - [47:32]
     - [63:48]
   * - 0 to 63 (base quality q)
     - match cost
     - mismatch cost
     - unused
     - unused
   * - 64 to 127
     - unused
     - unused
     - unused
     - unused
   * - 128 to 255 (128 + gap context c)
     - tMM
     - tGO
     - tGE
     - tGC

Row i of a pair takes its match and mismatch costs from entry q(i) and its four transition costs from
entry 128 + c(i). Unused fields are written to the table and never read.

Malformed packets
~~~~~~~~~~~~~~~~~

Every malformed packet sets the sticky error bit (STATUS[1]) and adds one to ERROR_COUNT. The loader
drops its beats up to and including the beat with TLAST.

The loader counts the error, and changes table-valid, when it reaches the packet, which can wait behind
earlier pairs' cost lookups.

.. list-table::
   :header-rows: 1

   * - Packet
     - Malformed when
     - Outcome
   * - Pair
     - R or H outside 1 to 1,024, TLAST before the expected last beat (early), or no TLAST on it (late)
     - One score word 0xFFFF with the packet's tag, in arrival order
   * - Table
     - TLAST before beat 128 (early) or not on it (late)
     - Table-valid is clear afterwards. Entries written before the fault keep their new values
   * - Any other type
     - Always
     - No score word

A well-formed pair that is scored while table-valid is clear gives the score 0xFFFF with its tag, sets the
error bit and adds one to ERROR_COUNT. Table-valid is sampled when the sequencer accepts the pair, just
before its cost lookups start. A later table packet can't change it before then, because its header is
held until the pair's lookups are done.

Table-valid and ordering
~~~~~~~~~~~~~~~~~~~~~~~~

Table-valid (STATUS[0]) is cleared before the first entry of a table packet is written, and set only after
all 128 data beats have arrived with TLAST on the last one. It is cleared at power-on and kept through a
core reset, so a core reset inside a table packet leaves it clear. The table's contents are kept through
every reset.

Each pair packet gives exactly one score word, and score words leave in the order of their pair packets. A
table packet is held at its header (the input buffer takes the header and at most the next beat, then
``s_axis_tready`` is low) until every earlier pair has finished its cost lookups, and a pair's lookups start
only after every earlier table packet has been written. A pair is therefore always scored with the last
table that preceded it in the stream.

Score output
------------

A score word is transferred at a rising edge of ``clk`` at which ``m_score_valid`` and ``m_score_ready``
are both high. Once ``m_score_valid`` is high, it and ``m_score_data`` hold until the transfer.
``m_score_data`` is undefined while ``m_score_valid`` is low.

.. list-table:: Score word
   :header-rows: 1

   * - Bits
     - Field
   * - [31:16]
     - Tag of the pair packet
   * - [15:0]
     - Score S, or 0xFFFF for a malformed pair or a pair scored without a valid table

Register file
-------------

The register file is an AXI4-Lite slave on ``axil_clk`` with a 12-bit byte address and 32-bit data. It
has no protection signals.

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 56

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x50484D45
   * - 0x004
     - CONFIG
     - RO
     - [7:0] PE count N, [31:8] zero
   * - 0x008
     - CONTROL
     - RW
     - [0] enable, reset 0. Other bits read zero
   * - 0x00C
     - STATUS
     - RO, W1C
     - [0] table_valid (RO), [1] error (sticky, write 1 to clear), [2] busy (RO), other bits zero
   * - 0x010
     - PAIR_COUNT
     - RO, write clears
     - Score words transferred on the score port
   * - 0x014
     - ERROR_COUNT
     - RO, write clears
     - Malformed packets of any type, plus pairs scored without a valid table
   * - 0x018
     - RESET_COUNT
     - RO, write clears
     - Core resets seen, one per assertion of ``rst_n`` that begins outside an AXI4-Lite reset

Every register resets to zero except ID and CONFIG, and table_valid and busy, which reflect the core.
The counters are 32 bits wide and saturate at all ones.

Release 1.1 differs from this document in the register file alone. It adds UNDERFLOW_COUNT at 0x01C, which
counts score words of well-formed pairs scored with a valid table whose score is 0xFFFF, so that 0x01C is
mapped. It also states when a counter read or clear takes each event, by ``clk`` edge. The ports and every
other register are unchanged. The 1.1 interface is this document with ``eco/eco1/doc.patch`` applied
(``make eco-source`` writes it to ``build/eco1/src/doc``).

busy is a register on ``clk``. It is high while the loader holds or drops a packet, a pair is queued or
has cost lookups left, or a score entry is reserved for a word not yet transferred. It rises at the first
``clk`` edge after the first beat of a packet is transferred and stays high without a gap up to the edge
at which the last score word owed is transferred. It is also high while a malformed packet is dropped,
and after a core reset inside a packet until the beat with TLAST has passed.

ERROR_COUNT adds the errors of the loader (malformed packets) and of the sequencer (pairs scored without a
valid table), and counts both when they fall in one cycle. RESET_COUNT does not count a core reset that
begins while the register file is in reset, so it reads zero after power-on, whichever reset pin is released
last. RESET_COUNT takes each core reset within two ``axil_clk`` edges of the reset taking effect.

.. list-table:: Access rules
   :header-rows: 1

   * - Access
     - Response and effect
   * - Read of a mapped register
     - Data with OKAY
   * - Read of an unmapped address
     - Zero with SLVERR
   * - Write to CONTROL or STATUS
     - OKAY. Only byte lanes whose strobe is set are applied
   * - Write to a counter
     - OKAY. The counter clears if at least one strobe is set
   * - Write to ID or CONFIG
     - OKAY, ignored
   * - Write to an unmapped address
     - SLVERR, ignored

An address is mapped only if it equals one of the seven offsets, so an unaligned address such as 0x009
is unmapped.

One write and one read can be outstanding. A write needs its address and its data, which can arrive in
either order or together, and the response follows both. The slave takes no new write address or data until
the previous write response has been transferred, and no new read address until the previous read data has
been transferred. A new write address or data, or a new read address, is taken one ``axil_clk`` edge after
the previous response has been transferred at the earliest. Each core event (a score word transferred, an
error) is counted exactly once although the register file samples on every second ``clk`` edge.

A read samples its register at the second ``axil_clk`` edge after its address handshake (the value held
just before that edge), and ``s_axil_rvalid`` rises at that edge. A write takes effect at the second
``axil_clk`` edge after the later of its address and data handshakes, and ``s_axil_bvalid`` rises at
that edge.

Memories
--------

Every memory is a single-port SRAM behind a wrapper. A read issued in cycle t gives its data in cycle
t+2 (the macro's output register, then one register in the wrapper), and the read data holds while no
read is issued. A write overwrites the whole word.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - Memory
     - Macro
     - Count
     - Organization
   * - Read buffers
     - ``fakeram_256x64``
     - 2
     - Sets 0 and 1, used in turn by successive pairs. Record r at word r/4, bits [16(r%4)+15:16(r%4)]
   * - Haplotype
     - ``fakeram7_128x64``
     - 1
     - Slots 0 and 1 of 1,024 bases, slot k in words 64k to 64k+63, 16 bases a word. A pair in read
       buffer set k uses haplotype slot k
   * - Cost table
     - ``fakeram_256x64``
     - 1
     - Entry e at word e, as in the table packet
   * - Boundary row
     - ``fakeram_256x128``
     - 4
     - Banks 0 and 1 of two macros each. Column j in slot j-1, slots 2w and 2w+1 in word w, slot s in bits
       [48(s%2)+47:48(s%2)] as M [47:32], I [31:16] and D [15:0]. The first macro holds slots 0 to 511,
       the second slots 512 to 1,023

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or resource, or states that
their order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Loader write and sequencer read on the haplotype SRAM in one cycle
     - The sequencer's read is performed and the write waits for the next cycle without a read. The two
       never touch one slot, because the loader writes a slot only after the pair that used it has
       released it. The loader may hold ``s_axis_tready`` low while a write waits
   * - Loader write and parameter unit read on a read buffer
     - Never in one buffer. A set is written again only after the pair that used it has released it
   * - Table packet while earlier pairs are queued or in flight
     - The header is held until every earlier pair has finished its cost lookups. Those pairs use the old
       table, and every later pair uses the new one. The cost table never sees a write and a lookup in one
       cycle
   * - Host holds back beats, or inserts idle cycles
     - Allowed anywhere, also inside a packet. The packet's outcome does not change
   * - Score port blocked (``m_score_ready`` low)
     - ``m_score_valid`` and the word hold. A pair starts only when a score entry is reserved for it, so
       the array stops when every entry is taken, the loader then fills both read buffers and
       ``s_axis_tready`` falls. No score is lost and the order is kept. How many pairs finish while the
       port is blocked depends on the queue depth and is free
   * - ``enable`` cleared inside a packet
     - ``s_axis_tready`` falls and the packet stops where it is. It continues with its next beat when
       ``enable`` is set again, and is not dropped. Pairs already loaded are scored. ``s_axis_tready`` falls
       within four ``clk`` edges of the write taking effect
   * - AXI4-Lite write and read of one register in one cycle
     - The read returns the value before the write
   * - Counter cleared by a write in the cycle of an increment
     - The counter reads 1 afterwards
   * - Counter at all ones and an increment
     - It stays at all ones
   * - Error set by the core in the cycle of a W1C write
     - The error bit stays set. An error of a ``clk`` edge from H on, H being the write's later handshake,
       stays set, and an earlier one is cleared, as for a counter clear
   * - Two core events in successive ``clk`` cycles
     - Both are counted. The counter may step by 2 between two reads
   * - Write address and write data in different cycles
     - Either order. The write takes effect when both have arrived and the response follows
   * - AXI4-Lite access during a core reset
     - Completes normally. The register file is not reset by ``rst_n``

Resets
------

Each reset pin is asynchronous and passes a two-flop synchronizer in its own clock domain. The
synchronized reset takes effect at the second or third edge of that clock after the pin falls and ends at
the second or third edge after the pin rises. Every valid and ready output is a register cleared by its
domain's synchronized reset, so it falls on the edge at which that reset takes effect and stays low until
the reset ends. No port handshakes in that interval. A transfer at that edge itself is a real transfer
(see below).

Core reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Behaviour
   * - ``s_axis_tready``, ``m_score_valid``
     - Fall on the second or third ``clk`` edge after ``rst_n`` falls and stay low until the reset ends
   * - Beat transferred at the edge at which the reset takes effect
     - Counted by the in-packet flag like any other beat
   * - Packets in the loader and pairs queued or in flight
     - Abandoned without score words and without errors. A score word not transferred before the reset
       took effect is lost
   * - Score word transferred at the edge at which the reset takes effect
     - Delivered. Whether PAIR_COUNT counts it is free
   * - Register file, table contents, table-valid, in-packet flag
     - Kept. RESET_COUNT adds one for each assertion of ``rst_n``
   * - First beat after the reset ends
     - If the reset fell inside a packet (in-packet flag set), beats are dropped through the next TLAST,
       and the beat after that is a header. Otherwise the first beat is a header. A beat presented in the
       first cycle after the reset ends is accepted as soon as ``s_axis_tready`` rises

An interrupted table packet leaves table-valid clear, so pairs are scored 0xFFFF with the error bit until a
whole table packet arrives. A table packet that the loader holds when a core reset takes effect, wholly
transferred or not, is interrupted too. Whether a table packet whose last beat is transferred less than six
``clk`` edges before a core reset takes effect is complete is free, and table-valid shows which.

AXI4-Lite reset alone
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Behaviour
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``, ``s_axil_rvalid``
     - Fall on the second or third ``axil_clk`` edge after ``s_axil_aresetn`` falls and stay low until the
       reset ends
   * - Transactions in progress
     - Abandoned without a response. Whether a write accepted before the reset took effect reached its
       register is free, because every register returns to its reset value anyway
   * - Registers
     - Return to reset values. ``enable`` clears, so ``s_axis_tready`` falls within four ``clk`` edges of
       the reset taking effect. Core events during the reset are not counted
   * - Array, loader and score port
     - Keep running. Loaded pairs are scored and their words leave on the score port
   * - First access after the reset ends
     - Accepted normally and sees the reset values (CONTROL reads zero)

Power-on
~~~~~~~~

Power-on is both resets asserted together, each held for at least four cycles of its own clock. ``axil_clk``
runs during the reset, because the divider takes no reset and locks to ``axil_clk_phase`` within four
``clk`` cycles. Power-on also clears table-valid and the in-packet flag. Resets that overlap, whichever
began first, act as power-on, and the stream restarts with a header. No output is unknown once both
synchronized resets have taken effect, except ``m_score_data``, which is undefined while ``m_score_valid``
is low.
