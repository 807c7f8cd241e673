diff --git a/rtl/correction.sv b/rtl/correction.sv
index f1c7895..7843d3c 100644
--- a/rtl/correction.sv
+++ b/rtl/correction.sv
@@ -201,7 +201,8 @@ module correction (
     end
   end
 
-  assign cout_valid = cout_valid_q;
+  // a cluster flit whose corrected energy is zero is not sent; headers always are
+  assign cout_valid = cout_valid_q & (cout_data_q[63] | (|cout_data_q[15:0]));
   assign cout_data = cout_data_q;
 
 endmodule
