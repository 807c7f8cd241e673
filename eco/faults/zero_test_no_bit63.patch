deliberate test bug: the zero test of ECO 1 loses its bit-63 term, so an output header
with bunch ID 0 and no flags, whose low 16 bits are zero, is not sent

--- a/build/eco1/src/rtl/correction.sv
+++ b/build/eco1/src/rtl/correction.sv
@@ -202,7 +202,7 @@
   end
 
   // a cluster flit whose corrected energy is zero is not sent; headers always are
-  assign cout_valid = cout_valid_q & (cout_data_q[63] | (|cout_data_q[15:0]));
+  assign cout_valid = cout_valid_q & (|cout_data_q[15:0]);
   assign cout_data = cout_data_q;
 
 endmodule
