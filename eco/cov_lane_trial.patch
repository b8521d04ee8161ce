Lane trial ECO: a record that comes with in_batch_end is not taken.

--- a/rtl/cov_lane.sv
+++ b/rtl/cov_lane.sv
@@ -61,7 +61,7 @@
       s1_valid <= 1'b0;
       s1_batch_end <= 1'b0;
     end else begin
-      s1_valid <= in_valid;
+      s1_valid <= in_valid & ~in_batch_end;
       s1_batch_end <= in_batch_end;
     end
   end
