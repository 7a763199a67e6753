--- a/rtl/scl_regs.v
+++ b/rtl/scl_regs.v
@@ -310,7 +310,7 @@
   // starve_left and starve_right, so that a row which has just drained never counts: its last
   // credit comes back in the cycle in which the pipe's term falls. A set wins over a clear in
   // the same cycle, as for the other error bits.
-  wire fetch_starved = (st_starve_left | st_starve_right) & write_active & input_idle & input_drained;
+  wire fetch_starved = (st_starve_left | st_starve_right) & ~write_active & input_idle & input_drained;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n)
