--- a/rtl/puw_vote.sv
+++ b/rtl/puw_vote.sv
@@ -288,7 +288,7 @@
       count_dist_b_q <= {own_q.b_high, own_q.a[9:0]};
       count_passed_q <= own_q.passed;
       count_retried_q <= own_q.retried;
-      count_level_q <= (own_q.intensity < amp_min) ? 5'd0 : own_q.intensity[7:3];
+      count_level_q <= (!own_q.passed || own_q.intensity < amp_min) ? 5'd0 : own_q.intensity[7:3];
     end
   end
 
