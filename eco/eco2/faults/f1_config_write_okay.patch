deliberate test bug
A write to CONFIG is still answered OKAY, as in release 1.2, while a write to ID answers SLVERR.

--- a/build/g7500_eco2/src/rtl/axil_regfile.sv
+++ b/build/g7500_eco2/src/rtl/axil_regfile.sv
@@ -201,7 +201,7 @@
   logic write_read_only;
 
   assign write_mapped = write_address_q[11:5] == 7'd0 && write_address_q[1:0] == 2'b00;
-  assign write_read_only = write_address_q == ADDRESS_ID || write_address_q == ADDRESS_CONFIG;
+  assign write_read_only = write_address_q == ADDRESS_ID;
 
   always_ff @(posedge axil_clk) begin
     if (axil_reset) begin
