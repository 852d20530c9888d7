deliberate test bug
A write response to ID or CONFIG that is pending when an AXI4-Lite reset comes survives the reset, so a write to a read-only register that the reset cut is still answered after it.

--- a/build/g7500_eco2/src/rtl/axil_regfile.sv
+++ b/build/g7500_eco2/src/rtl/axil_regfile.sv
@@ -131,7 +131,7 @@
     if (axil_reset) begin
       awready_q <= 1'b0;
       wready_q <= 1'b0;
-      bvalid_q <= 1'b0;
+      bvalid_q <= bvalid_q & (write_address_q == ADDRESS_ID || write_address_q == ADDRESS_CONFIG);
       address_held_q <= 1'b0;
       data_held_q <= 1'b0;
       write_apply_q <= 1'b0;
