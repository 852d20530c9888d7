--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -473,11 +473,10 @@
      - 1
      - Entry e at word e, as in the table packet
    * - Boundary row
-     - ``fakeram_256x128``
-     - 4
-     - Banks 0 and 1 of two macros each. Column j in slot j-1, slots 2w and 2w+1 in word w, slot s in bits
-       [48(s%2)+47:48(s%2)] as M [47:32], I [31:16] and D [15:0]. The first macro holds slots 0 to 511,
-       the second slots 512 to 1,023
+     - ``fakeram7_256x256``
+     - 2
+     - Banks 0 and 1 of one macro each, four columns a word. The layout is in the specification, section
+       "Boundary banks"
 
 Where requests meet
 -------------------
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -116,7 +116,7 @@
      - AXI4-Lite slave with identity, configuration, control, status and counters
    * - Clocking and wrappers
      - ``clock_divider``, ``clock_gate``, ``reset_sync``, ``sync_cell``, ``sram_256x64``,
-       ``sram_256x128``, ``sram_128x64``
+       ``sram_256x256``, ``sram_128x64``
      - Every clock gate, synchronizer and SRAM is instantiated through a wrapper
 
 Schedule
@@ -223,7 +223,7 @@
 Memories
 --------
 
-Eight single-port SRAMs sit behind wrappers. Their organization is in the interface document, section
+Six single-port SRAMs sit behind wrappers. Their organization is in the interface document, section
 "Memories". The read buffers and haplotype slots are used in turn by successive pairs. The sequencer returns
 a set with a one-cycle release pulse max(H + 2, 2N) cycles after the start of the last strip of the pair
 that used it, when that pair no longer reads it. The loader writes the set only after the release. Every
@@ -240,6 +240,74 @@
 macro's name, used only in simulation. Figures that rest on the platform's abstract SRAM views are
 estimates.
 
+Boundary banks
+~~~~~~~~~~~~~~
+
+Each boundary bank is one ``fakeram7_256x256`` behind the wrapper ``sram_256x256`` (``u_boundary_0`` for
+bank 0 and ``u_boundary_1`` for bank 1). The entry of column j (1 to H) is stored in slot s = j - 1, which
+is lane s mod 4 of word s / 4. Lane k takes bits [48k+47:48k] of the word, with M in its upper 16 bits, I
+in the middle 16 and D in the lower 16. Bits [255:192] of every word are written as zero and never read.
+H = 1,024 fills all 256 words.
+
+The sequencer counts feed cycles from 0 at the start of a strip, and at feed count f it sends column
+f - 1 to PE 0. It reads one word every four cycles. The chip enable of the read of word w is asserted at
+the macro at feed count 4w, and the wrapper holds the word from feed count 4w + 2 to 4w + 5. At feed count
+f the sequencer takes slot f - 2 from lane (f - 2) mod 4 of that word. The first strip of a pair reads
+nothing, and no word is read past slot H - 1.
+
+On the side of PE N-1, the sequencer holds the entries of lanes 0 to 2 and writes the word when the entry
+of lane 3 arrives, or the entry of column H. The chip enable and write enable are asserted at the macro in
+the cycle after that entry. A short last word repeats its last entry in the lanes above it, so no unknown
+value is written. The last strip of a pair writes nothing. The next strip starts at the earliest in the
+cycle after the macro has taken the strip's last word, so that word is written two edges before the next
+strip's first read.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 24 12 64
+
+   * - Port of ``sram_256x256``
+     - Width
+     - Use
+   * - ``clk``
+     - 1
+     - Core clock
+   * - ``scan_en``
+     - 1
+     - Test enable of the read register's clock gate
+   * - ``chip_enable``, ``write_enable``
+     - 1 each
+     - Passed to ``ce_in`` and ``we_in``
+   * - ``address``
+     - 8
+     - Passed to ``addr_in``
+   * - ``write_data``
+     - 192
+     - Bits [191:0] of ``wd_in``, whose bits [255:192] are tied to zero
+   * - ``read_data``
+     - 192
+     - Bits [191:0] of ``rd_out``, registered in the cycle after a read (``chip_enable`` high and
+       ``write_enable`` low) and held through idle and write cycles
+
+The wide registers of the banks load once a word, each through its own clock gate.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 10 60
+
+   * - Register
+     - Bits
+     - Clock enable
+   * - Read data of each wrapper
+     - 192
+     - The cycle after a read of that bank
+   * - Held entries of lanes 0 to 2 (sequencer)
+     - 3 x 48
+     - An entry from PE N-1 for that lane, in a strip that writes
+   * - Write word (sequencer), shared by both banks
+     - 192
+     - A word is written
+
 Clocks
 ------
 
@@ -277,7 +345,8 @@
 
 Every clock gate is the RVT cell ``ICGx2_ASAP7_75t_R`` inside the ``clock_gate`` wrapper, the one RVT
 cell in the design, because the platform ships a simulation model for it. Besides the divider's gate, each
-PE has two, for its cost sets. The test enable of every clock gate is ``scan_en``.
+PE has two, for its cost sets, each boundary wrapper one and the sequencer four, for the registers of the
+boundary banks. The test enable of every clock gate is ``scan_en``.
 
 Resets
 ------
@@ -464,3 +533,12 @@
 flow takes the frozen outline from its settings (``frozen_outline``) and no longer sizes it from the
 netlist. After the freeze, an RTL change needs a reason from a report, a review or a failing test, and the
 reason is recorded in the run records.
+
+Release 1.6
+-----------
+
+Release 1.6 is release 1.5 with each boundary bank in one ``fakeram7_256x256`` (33.25 by 84.0 um) in place
+of two ``fakeram_256x128``, so the design holds six SRAMs instead of eight and M becomes 8,053.9 um2. The
+function at the ports is that of release 1.1, cycle for cycle. The outline, pins, clocks and constraints are
+release 1.5's. The 1.6 specification is this document with ``eco/sram6/doc.patch`` applied on top of the
+1.1 copy, and the floorplan sizing above is that of release 1.0.
