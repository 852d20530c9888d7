deliberate test bug
U4 and U6 of the design review: the underflow mark is also set on the 0xFFFF word of a
malformed pair or of a pair scored without a valid table, so UNDERFLOW_COUNT counts errors too.

--- a/build/eco1/src/rtl/score_accumulator.sv
+++ b/build/eco1/src/rtl/score_accumulator.sv
@@ -132,7 +132,7 @@
 
   // a pair that ran the array and summed to all ones has underflowed. The log-sum gives all ones only
   // when both its inputs are all ones, so the compare reads its registers and stays off its output.
-  assign word_underflow = column_last_q & (total_q == ALL_ONES) & (column_q == ALL_ONES);
+  assign word_underflow = ~column_last_q | ((total_q == ALL_ONES) & (column_q == ALL_ONES));
 
   // output buffer of two entries
   always_ff @(posedge clk) begin
