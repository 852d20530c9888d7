diff -ruN a/tb/phmm_engine_tb.sv b/tb/phmm_engine_tb.sv
--- a/tb/phmm_engine_tb.sv
+++ b/tb/phmm_engine_tb.sv
@@ -9,6 +9,7 @@
   localparam int AXIL_TIMEOUT_SLOTS = 2000;
 
   localparam logic [31:0] ID_VALUE = 32'h5048_4D45;
+  localparam logic [7:0] REVISION = 8'h01;
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
   localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
@@ -20,6 +21,12 @@
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
+  // aliases of ID and CONFIG, each single-bit alias (bits 0, 1 and 5 to 11) included
+  localparam logic [11:0] READ_ONLY_ALIASES [22] = '{12'h001, 12'h002, 12'h003, 12'h020, 12'h040, 12'h080, 12'h100,
+                                                     12'h200, 12'h400, 12'h800, 12'hC00,
+                                                     12'h005, 12'h006, 12'h007, 12'h024, 12'h044, 12'h084, 12'h104,
+                                                     12'h204, 12'h404, 12'h804, 12'hFE4};
+
   localparam int TOGETHER = 0;
   localparam int ADDRESS_FIRST = 1;
   localparam int DATA_FIRST = 2;
@@ -62,7 +69,7 @@
   string test_name = "smoke";
   string case_name;
   string case_folder;
-  string vector_root = "build/eco1/src/tests/cases";
+  string vector_root = "build/g7500_eco2/src/tests/cases";
   real period_ns = 1.25;
   int unsigned seed = 1;
   bit trace = 0;
@@ -841,6 +848,11 @@
     last_progress = cycle;
   endtask
 
+  // release 1.3: a write to ID or CONFIG answers SLVERR
+  function automatic logic [1:0] write_answer(input logic [11:0] address);
+    return address == ADDRESS_ID || address == ADDRESS_CONFIG ? SLVERR : OKAY;
+  endfunction
+
   // write and read presented in one slot, returning the slot in which each side was accepted
   task automatic axil_write_read(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  output logic [31:0] read_data, output int write_slot, output int read_slot);
@@ -885,7 +897,7 @@
         report_failure("bvalid before the write was accepted");
       if (fire_return && !read_done)
         report_failure("rvalid before the read was accepted");
-      if (fire_response && s_axil_bresp !== OKAY)
+      if (fire_response && s_axil_bresp !== write_answer(address))
         report_failure($sformatf("write to %03h answered %b", address, s_axil_bresp));
       if (fire_return) begin
         read_data = s_axil_rdata;
@@ -972,6 +984,30 @@
       report_failure($sformatf("write of unmapped %03h answered %b", address, response));
   endtask
 
+  // release 1.3: ID and CONFIG answer a write with SLVERR and keep their value
+  task automatic check_read_only_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                                       input int order);
+    logic [1:0] response;
+    axil_write(address, data, strobe, order, response);
+    if (response !== SLVERR)
+      report_failure($sformatf("write of %08h to %s with strobes %b answered %b, expected SLVERR", data,
+                               register_name(address), strobe, response));
+    check_register(address, address == ADDRESS_ID ? ID_VALUE : config_value(),
+                   $sformatf("after a write of %08h with strobes %b", data, strobe));
+  endtask
+
+  // unmapped alias, also written with ones and without strobes
+  task automatic check_alias(input logic [11:0] address);
+    logic [1:0] response;
+    check_unmapped(address);
+    axil_write(address, 32'hFFFF_FFFF, 4'hF, DATA_FIRST, response);
+    if (response !== SLVERR)
+      report_failure($sformatf("write of ones to unmapped %03h answered %b", address, response));
+    axil_write(address, 32'hFFFF_FFFF, 4'h0, ADDRESS_FIRST, response);
+    if (response !== SLVERR)
+      report_failure($sformatf("write without strobes to unmapped %03h answered %b", address, response));
+  endtask
+
   task automatic check_status(input bit table_valid, input bit error, input bit busy, input string situation);
     check_register(ADDRESS_STATUS, {29'b0, busy, error, table_valid}, situation);
   endtask
@@ -1047,12 +1083,20 @@
     axil_slot();
   endtask
 
+  function automatic logic [31:0] config_value();
+    return {16'h0, REVISION, 8'(pe_count)};
+  endfunction
+
   task automatic read_configuration();
     logic [31:0] data;
     check_register(ADDRESS_ID, ID_VALUE, "after power-on");
     read_register(ADDRESS_CONFIG, data);
     pe_count = int'(data[7:0]);
-    if (data[31:8] != 0 || pe_count < 12 || pe_count > 20 || pe_count % 2 != 0)
+    // release 1.3: CONFIG[15:8] holds the revision, which releases 1.0 to 1.2 read as zero
+    if (data[31:16] != 0 || data[15:8] != REVISION)
+      report_failure($sformatf("CONFIG reads %08h, expected zero in [31:16] and revision %02h in [15:8]", data,
+                               REVISION));
+    if (pe_count < 12 || pe_count > 20 || pe_count % 2 != 0)
       report_failure($sformatf("CONFIG reads %08h, PE count must be even and 12 to 20", data));
     $display("PE count %0d", pe_count);
     check_register(ADDRESS_CONTROL, 32'h0, "after power-on");
@@ -1240,12 +1284,84 @@
     check_underflow_count("after the core resets");
   endtask
 
+  // AXI4-Lite reset while idle, held for six divided cycles
+  task automatic axil_reset_idle();
+    axil_align();
+    s_axil_aresetn = 1'b0;
+    axil_slots(4);
+    tready_low_required = 1;
+    axil_slots(2);
+    s_axil_aresetn = 1'b1;
+    axil_slot();
+  endtask
+
+  // A write whose handshakes are followed at once by an AXI4-Lite reset. bready stays low until the reset
+  // has acted, because the interface abandons a transaction in progress without a response, and a response
+  // raised before the reset takes effect must not be transferred.
+  task automatic axil_write_cut_by_reset(input logic [11:0] address, input logic [31:0] data,
+                                         input logic [3:0] strobe);
+    bit address_fire;
+    bit data_fire;
+    bit raised;
+    int slots;
+
+    axil_align();
+    s_axil_awaddr = address;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata = data;
+    s_axil_wstrb = strobe;
+    s_axil_wvalid = 1'b1;
+    slots = 0;
+    while (s_axil_awvalid || s_axil_wvalid) begin
+      address_fire = s_axil_awvalid && s_axil_awready === 1'b1;
+      data_fire = s_axil_wvalid && s_axil_wready === 1'b1;
+      axil_slot();
+      if (address_fire)
+        s_axil_awvalid = 1'b0;
+      if (data_fire)
+        s_axil_wvalid = 1'b0;
+      slots = slots + 1;
+      if (slots > AXIL_TIMEOUT_SLOTS)
+        report_failure($sformatf("write to %03h not accepted before the AXI4-Lite reset", address));
+    end
+    last_progress = cycle;
+
+    s_axil_aresetn = 1'b0;
+    raised = 0;
+    repeat (4) begin
+      if (s_axil_bvalid === 1'b1) begin
+        raised = 1;
+        if (s_axil_bresp !== write_answer(address))
+          report_failure($sformatf("write to %03h raised %b before the AXI4-Lite reset took effect", address,
+                                   s_axil_bresp));
+      end
+      axil_slot();
+    end
+    $display("write to %03h cut by the AXI4-Lite reset, response raised before the reset %s", address,
+             raised ? "and held back" : "no");
+    tready_low_required = 1;
+    axil_slots(2);
+    s_axil_aresetn = 1'b1;
+    axil_slot();
+
+    // the abandoned response must not appear once the reset ends
+    s_axil_bready = 1'b1;
+    repeat (4) begin
+      if (s_axil_bvalid !== 1'b0)
+        report_failure($sformatf("response %b to the write to %03h cut by the AXI4-Lite reset", s_axil_bresp,
+                                 address));
+      axil_slot();
+    end
+    s_axil_bready = 1'b0;
+  endtask
+
   task automatic run_axil_reset();
     int received_at_assert;
     int received_at_release;
     int received_after_release;
     int outstanding;
     logic [31:0] data;
+    logic [1:0] response;
 
     // registers the reset must clear
     core_reset_idle();
@@ -1311,6 +1427,21 @@
         report_failure("STATUS.error set without a malformed packet");
       check_register(ADDRESS_ERROR_COUNT, 32'h0, "at the end");
     end
+
+    // write to ID as the first access after an AXI4-Lite reset
+    axil_reset_idle();
+    axil_write(ADDRESS_ID, 32'hFFFF_FFFF, 4'hF, TOGETHER, response);
+    if (response !== SLVERR)
+      report_failure($sformatf("first access after the AXI4-Lite reset, a write to ID, answered %b", response));
+    enable_engine(TOGETHER);
+    check_register(ADDRESS_CONTROL, 32'h1, "after a write to ID behind the AXI4-Lite reset");
+    check_register(ADDRESS_ID, ID_VALUE, "after a write to ID behind the AXI4-Lite reset");
+
+    // write to ID cut by an AXI4-Lite reset between its handshakes and its response
+    axil_write_cut_by_reset(ADDRESS_ID, 32'h0, 4'hF);
+    enable_engine(ADDRESS_FIRST);
+    check_register(ADDRESS_CONTROL, 32'h1, "after the AXI4-Lite reset that cut a write to ID");
+    check_read_only_write(ADDRESS_ID, 32'h0, 4'hF, DATA_FIRST);
   endtask
 
   task automatic send_unknown_packets(input int count);
@@ -1491,6 +1622,18 @@
              register_name(address), count_edge);
   endtask
 
+  // every mapped register while idle after smoke traffic with CONTROL.enable set
+  task automatic check_register_map(input string situation);
+    check_register(ADDRESS_ID, ID_VALUE, situation);
+    check_register(ADDRESS_CONFIG, config_value(), situation);
+    check_register(ADDRESS_CONTROL, 32'h1, situation);
+    check_status(1'b1, 1'b0, 1'b0, situation);
+    check_register(ADDRESS_PAIR_COUNT, scores_received, situation);
+    check_register(ADDRESS_ERROR_COUNT, 32'h0, situation);
+    check_register(ADDRESS_RESET_COUNT, 32'h0, situation);
+    check_underflow_count(situation);
+  endtask
+
   task automatic run_registers();
     logic [31:0] data;
     int write_slot;
@@ -1514,11 +1657,26 @@
     check_register(ADDRESS_PAIR_COUNT, scores_received, "after smoke traffic");
     check_register(ADDRESS_ERROR_COUNT, 32'h0, "after smoke traffic");
 
-    // read-only registers
-    write_register(ADDRESS_ID, 32'hFFFF_FFFF, 4'hF, TOGETHER);
-    check_register(ADDRESS_ID, ID_VALUE, "after a write to ID");
-    write_register(ADDRESS_CONFIG, 32'h0, 4'hF, ADDRESS_FIRST);
-    check_register(ADDRESS_CONFIG, pe_count, "after a write to CONFIG");
+    // read-only registers, and the revision in CONFIG[15:8] alone
+    check_register_map("before writes to ID and CONFIG");
+    check_read_only_write(ADDRESS_ID, 32'hFFFF_FFFF, 4'hF, TOGETHER);
+    check_read_only_write(ADDRESS_ID, 32'h0, 4'hF, ADDRESS_FIRST);
+    check_read_only_write(ADDRESS_ID, 32'hA5A5_A5A5, 4'h1, DATA_FIRST);
+    check_read_only_write(ADDRESS_ID, 32'h0, 4'h6, TOGETHER);
+    check_read_only_write(ADDRESS_ID, 32'hFFFF_FFFF, 4'h2, ADDRESS_FIRST);
+    check_read_only_write(ADDRESS_ID, 32'h0, 4'h0, DATA_FIRST);
+    check_read_only_write(ADDRESS_CONFIG, 32'h0, 4'hF, ADDRESS_FIRST);
+    check_read_only_write(ADDRESS_CONFIG, 32'hFFFF_FFFF, 4'hF, TOGETHER);
+    check_read_only_write(ADDRESS_CONFIG, 32'h0, 4'h2, DATA_FIRST);
+    check_read_only_write(ADDRESS_CONFIG, 32'h0, 4'h1, TOGETHER);
+    check_read_only_write(ADDRESS_CONFIG, 32'hFFFF_FFFF, 4'hC, ADDRESS_FIRST);
+    check_read_only_write(ADDRESS_CONFIG, 32'hFFFF_FFFF, 4'h0, TOGETHER);
+
+    // unmapped aliases of ID and CONFIG, then of STATUS
+    foreach (READ_ONLY_ALIASES[i])
+      check_alias(READ_ONLY_ALIASES[i]);
+    check_alias(12'h80C);
+    check_register_map("after writes to ID, CONFIG and their aliases");
 
     // control with strobes
     write_register(ADDRESS_CONTROL, 32'h0, 4'h0, TOGETHER);
@@ -1539,6 +1697,8 @@
     send_unknown_packets(1);
     check_status(1'b1, 1'b1, 1'b0, "after an unknown packet");
     check_register(ADDRESS_ERROR_COUNT, 32'h1, "after an unknown packet");
+    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'h0, ADDRESS_FIRST);
+    check_status(1'b1, 1'b1, 1'b0, "after a write of ones without strobes");
     write_register(ADDRESS_STATUS, 32'h0000_0002, 4'h2, TOGETHER);
     check_status(1'b1, 1'b1, 1'b0, "after a one in lane 1 only");
     write_register(ADDRESS_STATUS, 32'h0, 4'hF, ADDRESS_FIRST);
@@ -1556,6 +1716,8 @@
     // counter clears
     write_register(ADDRESS_PAIR_COUNT, 32'h0, 4'h0, TOGETHER);
     check_register(ADDRESS_PAIR_COUNT, scores_received, "after a write without strobes");
+    write_register(ADDRESS_PAIR_COUNT, 32'hFFFF_FFFF, 4'h0, DATA_FIRST);
+    check_register(ADDRESS_PAIR_COUNT, scores_received, "after a write of ones without strobes");
     write_register(ADDRESS_PAIR_COUNT, 32'h0, 4'h8, TOGETHER);
     check_register(ADDRESS_PAIR_COUNT, 32'h0, "after clear");
     write_register(ADDRESS_ERROR_COUNT, 32'hFFFF_FFFF, 4'h1, ADDRESS_FIRST);
@@ -1665,6 +1827,14 @@
     check_register(ADDRESS_CONTROL, 32'h0, "after the write beside a read");
     write_register(ADDRESS_CONTROL, 32'h1, 4'h1, TOGETHER);
 
+    axil_write_read(ADDRESS_ID, 32'h0, 4'hF, data, write_slot, read_slot);
+    if (data !== ID_VALUE)
+      report_failure($sformatf("read beside a write to ID gave %08h", data));
+    axil_write_read(ADDRESS_CONFIG, 32'hFFFF_FFFF, 4'hF, data, write_slot, read_slot);
+    if (data !== config_value())
+      report_failure($sformatf("read beside a write to CONFIG gave %08h, expected %08h", data, config_value()));
+    check_register(ADDRESS_CONFIG, config_value(), "after a write beside a read");
+
     send_unknown_packets(1);
     axil_write_read(ADDRESS_ERROR_COUNT, 32'h0, 4'hF, data, write_slot, read_slot);
     if (read_slot <= write_slot && data !== 32'h1)
diff -ruN a/tb/power_up_tb.sv b/tb/power_up_tb.sv
--- a/tb/power_up_tb.sv
+++ b/tb/power_up_tb.sv
@@ -170,7 +170,8 @@
 
     // the first read after reset, then every register
     check_register("ID", 12'h000, 32'hFFFF_FFFF, ID_VALUE);
-    check_register("CONFIG", 12'h004, 32'hFFFF_FF01, 32'h0000_0000);
+    // release 1.3: revision 1 in CONFIG[15:8]
+    check_register("CONFIG", 12'h004, 32'hFFFF_FF01, 32'h0000_0100);
     check_register("CONTROL", 12'h008, 32'hFFFF_FFFF, 32'h0000_0000);
     check_register("STATUS", 12'h00C, 32'hFFFF_FFFF, 32'h0000_0000);
     check_register("PAIR_COUNT", 12'h010, 32'hFFFF_FFFF, 32'h0000_0000);
