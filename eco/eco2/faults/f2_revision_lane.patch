deliberate test bug
The revision is placed in CONFIG[23:16] instead of CONFIG[15:8].

--- a/build/g7500_eco2/src/rtl/axil_regfile.sv
+++ b/build/g7500_eco2/src/rtl/axil_regfile.sv
@@ -280,7 +280,7 @@
     read_mapped = 1'b1;
     case (read_address_q)
       ADDRESS_ID: read_value = ID_VALUE;
-      ADDRESS_CONFIG: read_value = {16'd0, REVISION, 8'(PE_COUNT)};
+      ADDRESS_CONFIG: read_value = {8'd0, REVISION, 8'd0, 8'(PE_COUNT)};
       ADDRESS_CONTROL: read_value = {31'd0, enable_q};
       ADDRESS_STATUS: read_value = {29'd0, busy, error_q, table_valid};
       ADDRESS_PAIR_COUNT: read_value = pair_count_q;
