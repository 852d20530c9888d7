deliberate test bug
The read-only answer is enabled by a flag that the AXI4-Lite reset clears and the first write sets, so the first write after a reset answers OKAY at ID or CONFIG.

--- a/build/g7500_eco2/src/rtl/axil_regfile.sv
+++ b/build/g7500_eco2/src/rtl/axil_regfile.sv
@@ -201,7 +201,15 @@
   logic write_read_only;
 
   assign write_mapped = write_address_q[11:5] == 7'd0 && write_address_q[1:0] == 2'b00;
-  assign write_read_only = write_address_q == ADDRESS_ID || write_address_q == ADDRESS_CONFIG;
+  logic write_seen_q;
+  assign write_read_only = write_seen_q && (write_address_q == ADDRESS_ID || write_address_q == ADDRESS_CONFIG);
+
+  always_ff @(posedge axil_clk) begin
+    if (axil_reset)
+      write_seen_q <= 1'b0;
+    else if (write_go)
+      write_seen_q <= 1'b1;
+  end
 
   always_ff @(posedge axil_clk) begin
     if (axil_reset) begin
