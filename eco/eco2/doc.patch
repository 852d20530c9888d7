--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -357,12 +357,12 @@
      - Fields
    * - 0x000
      - ID
-     - RO
+     - RO, a write answers SLVERR
      - 0x50484D45
    * - 0x004
      - CONFIG
-     - RO
-     - [7:0] PE count N, [31:8] zero
+     - RO, a write answers SLVERR
+     - [7:0] PE count N, [15:8] revision, [31:16] zero
    * - 0x008
      - CONTROL
      - RW
@@ -391,6 +391,27 @@
 Every register resets to zero except ID and CONFIG, and table_valid and busy, which reflect the core.
 The counters are 32 bits wide and saturate at all ones.
 
+The revision in CONFIG[15:8] numbers the behaviour of the register file, and both grades of the block
+share the numbering. The next change of either grade takes the next number.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 12 22 66
+
+   * - Revision
+     - Releases
+     - Register file
+   * - 0x00
+     - 1.0 to 1.2
+     - A write to ID or CONFIG answers OKAY and is ignored. Release 1.0 has no UNDERFLOW_COUNT, so a read
+       of 0x01C there answers SLVERR
+   * - 0x01
+     - 1.3 (937.5 MHz grade)
+     - A write to ID or CONFIG answers SLVERR and is ignored. UNDERFLOW_COUNT at 0x01C
+
+A driver that needs UNDERFLOW_COUNT finds it by reading 0x01C and checking the response, since revision
+0x00 covers releases with and without it.
+
 busy is a register on ``clk``. It is high while the loader holds or drops a packet, a pair is queued or
 has cost lookups left, or a score entry is reserved for a word not yet transferred. It rises at the first
 ``clk`` edge after the first beat of a packet is transferred and stays high without a gap up to the edge
@@ -420,7 +441,7 @@
    * - Write to a counter
      - OKAY. The counter clears if at least one strobe is set
    * - Write to ID or CONFIG
-     - OKAY, ignored
+     - SLVERR whatever the strobes, none set included, and ignored
    * - Write to an unmapped address
      - SLVERR, ignored
 
@@ -513,7 +534,8 @@
        ``enable`` is set again, and is not dropped. Pairs already loaded are scored. ``s_axis_tready`` falls
        within four ``clk`` edges of the write taking effect
    * - AXI4-Lite write and read of one register in one cycle
-     - The read returns the value before the write, UNDERFLOW_COUNT included
+     - The read returns the value before the write, UNDERFLOW_COUNT included. A write to ID or CONFIG
+       with a read of the same register answers SLVERR, and the read returns the register with OKAY
    * - Counter cleared by a write in the cycle of an increment
      - The clear applies first and the increment is kept, so the counter reads the events of ``clk``
        edges from H on (see the read and clear rule above). Two underflow words at H and H + 1 leave
