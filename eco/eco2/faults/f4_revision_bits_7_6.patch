deliberate test bug
The revision is decoded from the read address without bits [7:6], so unmapped aliases of CONFIG such as 0x044 and 0x084 read it with SLVERR.

--- a/build/g7500_eco2/src/rtl/axil_regfile.sv
+++ b/build/g7500_eco2/src/rtl/axil_regfile.sv
@@ -280,7 +280,7 @@
     read_mapped = 1'b1;
     case (read_address_q)
       ADDRESS_ID: read_value = ID_VALUE;
-      ADDRESS_CONFIG: read_value = {16'd0, REVISION, 8'(PE_COUNT)};
+      ADDRESS_CONFIG: read_value = {24'd0, 8'(PE_COUNT)};
       ADDRESS_CONTROL: read_value = {31'd0, enable_q};
       ADDRESS_STATUS: read_value = {29'd0, busy, error_q, table_valid};
       ADDRESS_PAIR_COUNT: read_value = pair_count_q;
@@ -289,6 +289,8 @@
       ADDRESS_UNDERFLOW_COUNT: read_value = underflow_count_q;
       default: read_mapped = 1'b0;
     endcase
+    if (read_address_q[11:8] == 4'd0 && read_address_q[5:0] == 6'h04)
+      read_value[15:8] = REVISION;
   end
 
   always_ff @(posedge axil_clk) begin
