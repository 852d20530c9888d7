diff -ruN a/rtl/models/fakeram7_256x256.sv b/rtl/models/fakeram7_256x256.sv
--- /dev/null
+++ b/rtl/models/fakeram7_256x256.sv
@@ -0,0 +1,22 @@
+module fakeram7_256x256 (
+  input  logic         clk,
+  input  logic         ce_in,
+  input  logic         we_in,
+  input  logic [7:0]   addr_in,
+  input  logic [255:0] wd_in,
+  output logic [255:0] rd_out
+);
+
+  logic [255:0] memory [256];
+
+  // an enabled cycle returns the stored word, and a write then replaces it
+  always_ff @(posedge clk) begin
+    if (ce_in) begin
+      if (we_in) begin
+        memory[addr_in] <= wd_in;
+      end
+      rd_out <= memory[addr_in];
+    end
+  end
+
+endmodule
diff -ruN a/rtl/models/fakeram_256x128.sv b/rtl/models/fakeram_256x128.sv
--- a/rtl/models/fakeram_256x128.sv
+++ /dev/null
@@ -1,22 +0,0 @@
-module fakeram_256x128 (
-  input  logic         clk,
-  input  logic         ce_in,
-  input  logic         we_in,
-  input  logic [7:0]   addr_in,
-  input  logic [127:0] wd_in,
-  output logic [127:0] rd_out
-);
-
-  logic [127:0] memory [256];
-
-  // an enabled cycle returns the stored word, and a write then replaces it
-  always_ff @(posedge clk) begin
-    if (ce_in) begin
-      if (we_in) begin
-        memory[addr_in] <= wd_in;
-      end
-      rd_out <= memory[addr_in];
-    end
-  end
-
-endmodule
diff -ruN a/rtl/phmm_engine.sv b/rtl/phmm_engine.sv
--- a/rtl/phmm_engine.sv
+++ b/rtl/phmm_engine.sv
@@ -139,11 +139,11 @@
   logic             lookups_idle;
   logic [6:0]       hap_read_address;
   logic [63:0]      hap_read_data;
-  logic [3:0]       boundary_chip_enable;
-  logic [3:0]       boundary_write_enable;
-  logic [3:0][7:0]  boundary_address;
-  logic [3:0][127:0] boundary_write_data;
-  logic [3:0][127:0] boundary_read_data;
+  logic [1:0]       boundary_chip_enable;
+  logic [1:0]       boundary_write_enable;
+  logic [1:0][7:0]  boundary_address;
+  logic [191:0]     boundary_write_data;
+  logic [1:0][191:0] boundary_read_data;
   logic             top_valid;
   logic             top_last;
   logic             top_final;
@@ -170,6 +170,7 @@
   ) u_strip_sequencer (
     .clk                    (clk),
     .reset                  (core_reset),
+    .scan_en                (scan_en),
     .pair_valid             (pair_valid),
     .pair_ready             (pair_ready),
     .pair_tag               (pair_tag),
@@ -439,40 +440,24 @@
   );
 
   // boundary banks
-  sram_256x128 u_boundary_0 (
+  sram_256x256 u_boundary_0 (
     .clk          (clk),
+    .scan_en      (scan_en),
     .chip_enable  (boundary_chip_enable[0]),
     .write_enable (boundary_write_enable[0]),
     .address      (boundary_address[0]),
-    .write_data   (boundary_write_data[0]),
+    .write_data   (boundary_write_data),
     .read_data    (boundary_read_data[0])
   );
 
-  sram_256x128 u_boundary_1 (
+  sram_256x256 u_boundary_1 (
     .clk          (clk),
+    .scan_en      (scan_en),
     .chip_enable  (boundary_chip_enable[1]),
     .write_enable (boundary_write_enable[1]),
     .address      (boundary_address[1]),
-    .write_data   (boundary_write_data[1]),
+    .write_data   (boundary_write_data),
     .read_data    (boundary_read_data[1])
   );
 
-  sram_256x128 u_boundary_2 (
-    .clk          (clk),
-    .chip_enable  (boundary_chip_enable[2]),
-    .write_enable (boundary_write_enable[2]),
-    .address      (boundary_address[2]),
-    .write_data   (boundary_write_data[2]),
-    .read_data    (boundary_read_data[2])
-  );
-
-  sram_256x128 u_boundary_3 (
-    .clk          (clk),
-    .chip_enable  (boundary_chip_enable[3]),
-    .write_enable (boundary_write_enable[3]),
-    .address      (boundary_address[3]),
-    .write_data   (boundary_write_data[3]),
-    .read_data    (boundary_read_data[3])
-  );
-
 endmodule
diff -ruN a/rtl/sram_256x128.sv b/rtl/sram_256x128.sv
--- a/rtl/sram_256x128.sv
+++ /dev/null
@@ -1,30 +0,0 @@
-module sram_256x128 (
-  input  logic         clk,
-  input  logic         chip_enable,
-  input  logic         write_enable,
-  input  logic [7:0]   address,
-  input  logic [127:0] write_data,
-  output logic [127:0] read_data
-);
-
-  logic [127:0] macro_read_data;
-  logic         read_issued_q;
-
-  fakeram_256x128 u_macro (
-    .clk     (clk),
-    .ce_in   (chip_enable),
-    .we_in   (write_enable),
-    .addr_in (address),
-    .wd_in   (write_data),
-    .rd_out  (macro_read_data)
-  );
-
-  // capture only after a read, so the data holds through idle and write cycles
-  always_ff @(posedge clk) begin
-    read_issued_q <= chip_enable & ~write_enable;
-    if (read_issued_q) begin
-      read_data <= macro_read_data;
-    end
-  end
-
-endmodule
diff -ruN a/rtl/sram_256x256.sv b/rtl/sram_256x256.sv
--- /dev/null
+++ b/rtl/sram_256x256.sv
@@ -0,0 +1,43 @@
+module sram_256x256 (
+  input  logic         clk,
+  input  logic         scan_en,
+  input  logic         chip_enable,
+  input  logic         write_enable,
+  input  logic [7:0]   address,
+  input  logic [191:0] write_data,
+  output logic [191:0] read_data
+);
+
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [255:0] macro_read_data;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic         read_issued_q;
+  logic         read_clk;
+
+  // the upper 64 bits are unused and written as zero
+  fakeram7_256x256 u_macro (
+    .clk     (clk),
+    .ce_in   (chip_enable),
+    .we_in   (write_enable),
+    .addr_in (address),
+    .wd_in   ({64'd0, write_data}),
+    .rd_out  (macro_read_data)
+  );
+
+  // capture only after a read, so the data holds through idle and write cycles
+  always_ff @(posedge clk) begin
+    read_issued_q <= chip_enable & ~write_enable;
+  end
+
+  clock_gate u_read_clock_gate (
+    .clk         (clk),
+    .enable      (read_issued_q),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
+    read_data <= macro_read_data[191:0];
+  end
+
+endmodule
diff -ruN a/rtl/strip_sequencer.sv b/rtl/strip_sequencer.sv
--- a/rtl/strip_sequencer.sv
+++ b/rtl/strip_sequencer.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic              clk,
   input  logic              reset,
+  input  logic              scan_en,
 
   input  logic              pair_valid,
   output logic              pair_ready,
@@ -32,11 +33,11 @@
   output logic [6:0]        hap_read_address,
   input  logic [63:0]       hap_read_data,
 
-  output logic [3:0]        boundary_chip_enable,
-  output logic [3:0]        boundary_write_enable,
-  output logic [3:0][7:0]   boundary_address,
-  output logic [3:0][127:0] boundary_write_data,
-  input  logic [3:0][127:0] boundary_read_data,
+  output logic [1:0]        boundary_chip_enable,
+  output logic [1:0]        boundary_write_enable,
+  output logic [1:0][7:0]   boundary_address,
+  output logic [191:0]      boundary_write_data,
+  input  logic [1:0][191:0] boundary_read_data,
 
   output logic              top_valid,
   output logic              top_last,
@@ -120,23 +121,23 @@
   logic [10:0]   next_count;
   logic          next_read_bank;
   logic [3:0]    hap_slot;
-  logic          boundary_half;
-  logic [127:0]  boundary_word;
+  logic [1:0]    read_lane;
+  logic [191:0]  boundary_word;
   logic [47:0]   boundary_entry;
   logic [3:0]    hap_base;
 
   logic [10:0]   write_slot;
+  logic [1:0]    write_lane;
   logic [47:0]   bottom_entry;
-  logic [47:0]   hold_entry;
+  logic          write_column;
   logic          write_request;
-  logic [1:0]    write_macro;
   logic [7:0]    write_address;
-  logic [95:0]   write_word;
+  logic [191:0]  write_word;
   logic          write_last_q;
+  logic          write_data_clk;
   logic          read_request;
-  logic [1:0]    read_macro;
   logic [7:0]    read_address;
-  logic [95:0]   write_data_q;
+  logic [191:0]  write_data_q;
 
   logic [10:0]   release_timer [2];
   logic [1:0]    release_now;
@@ -306,15 +307,15 @@
     hap_read_address <= {next_set, next_count[9:4]};
   end
 
-  assign read_request = next_feeding & ~next_first & ~next_count[0] & (next_count < next_hap_length);
-  assign read_macro = {next_read_bank, next_count[9]};
-  assign read_address = next_count[8:1];
+  // one boundary word of four columns is read every fourth count and held in the wrapper
+  assign read_request = next_feeding & ~next_first & (next_count[1:0] == 2'd0) & (next_count < next_hap_length);
+  assign read_address = next_count[9:2];
 
   assign hap_slot = feed_count[3:0] - 4'd2;
-  assign boundary_half = feed_count >= 11'd514;
   assign hap_base = hap_read_data[4 * hap_slot +: 4];
-  assign boundary_word = boundary_read_data[{read_bank, boundary_half}];
-  assign boundary_entry = boundary_word[48 * feed_count[0] +: 48];
+  assign read_lane = feed_count[1:0] - 2'd2;
+  assign boundary_word = boundary_read_data[read_bank];
+  assign boundary_entry = boundary_word[48 * read_lane +: 48];
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -346,12 +347,12 @@
     end
   end
 
-  // boundary writes from PE N-1, two columns a word
+  // boundary writes from PE N-1, four columns a word
   assign bottom_entry = {bottom_match, bottom_insert, bottom_delete};
-  assign write_request = bottom_valid & ~bottom_final & (write_slot[0] | bottom_last);
-  assign write_macro = {write_bank, write_slot[9]};
-  assign write_address = write_slot[8:1];
-  assign write_word = write_slot[0] ? {bottom_entry, hold_entry} : {bottom_entry, bottom_entry};
+  assign write_column = bottom_valid & ~bottom_final;
+  assign write_lane = write_slot[1:0];
+  assign write_request = write_column & ((write_lane == 2'd3) | bottom_last);
+  assign write_address = write_slot[9:2];
 
   always_ff @(posedge clk) begin
     if (bottom_column_zero) begin
@@ -359,35 +360,66 @@
     end else if (bottom_valid) begin
       write_slot <= write_slot + 11'd1;
     end
-    if (bottom_valid & ~write_slot[0]) begin
+  end
+
+  // lanes 0 to 2 are held until the word is written
+  // A short last word repeats its last entry in the lanes that no column reaches, so that no
+  // unknown value is written.
+  for (genvar lane = 0; lane < 3; lane++) begin : gen_hold
+    logic        hold_load;
+    logic        hold_clk;
+    logic [47:0] hold_entry;
+
+    assign hold_load = write_column & (write_lane == 2'(lane));
+
+    clock_gate u_hold_clock_gate (
+      .clk         (clk),
+      .enable      (hold_load),
+      .test_enable (scan_en),
+      .gated_clk   (hold_clk)
+    );
+
+    always_ff @(posedge hold_clk) begin
       hold_entry <= bottom_entry;
     end
+
+    assign write_word[48 * lane +: 48] = (2'(lane) < write_lane) ? hold_entry : bottom_entry;
   end
 
+  assign write_word[191:144] = bottom_entry;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       write_last_q <= 1'b0;
-      boundary_chip_enable <= 4'd0;
-      boundary_write_enable <= 4'd0;
+      boundary_chip_enable <= 2'd0;
+      boundary_write_enable <= 2'd0;
     end else begin
       write_last_q <= write_request & bottom_last;
-      for (int macro = 0; macro < 4; macro++) begin
-        boundary_chip_enable[macro] <= (read_request & (read_macro == 2'(macro))) | (write_request & (write_macro == 2'(macro)));
-        boundary_write_enable[macro] <= write_request & (write_macro == 2'(macro));
+      for (int bank = 0; bank < 2; bank++) begin
+        boundary_chip_enable[bank] <= (read_request & (next_read_bank == 1'(bank))) | (write_request & (write_bank == 1'(bank)));
+        boundary_write_enable[bank] <= write_request & (write_bank == 1'(bank));
       end
     end
   end
 
   always_ff @(posedge clk) begin
-    for (int macro = 0; macro < 4; macro++) begin
-      boundary_address[macro] <= (write_request & (write_macro == 2'(macro))) ? write_address : read_address;
-    end
-    if (write_request) begin
-      write_data_q <= write_word;
+    for (int bank = 0; bank < 2; bank++) begin
+      boundary_address[bank] <= (write_request & (write_bank == 1'(bank))) ? write_address : read_address;
     end
   end
 
-  assign boundary_write_data = {4{32'd0, write_data_q}};
+  clock_gate u_write_data_clock_gate (
+    .clk         (clk),
+    .enable      (write_request),
+    .test_enable (scan_en),
+    .gated_clk   (write_data_clk)
+  );
+
+  always_ff @(posedge write_data_clk) begin
+    write_data_q <= write_word;
+  end
+
+  assign boundary_write_data = write_data_q;
 
   // release a set once its last strip has read all haplotype words and records
   always_ff @(posedge clk) begin
