deliberate test bug
U6 of the design review: the underflow mark is not stored in the second output entry, so
an underflow word that waits there on a blocked port is not counted.

--- a/build/eco1/src/rtl/score_accumulator.sv
+++ b/build/eco1/src/rtl/score_accumulator.sv
@@ -159,7 +159,7 @@
     end
     if (word_valid & ((m_score_valid & ~transfer) | spare_valid)) begin
       spare_data <= word;
-      spare_underflow <= word_underflow;
+      spare_underflow <= 1'b0;
     end
   end
 
