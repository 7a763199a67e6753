--- a/rtl/scl_regs.v
+++ b/rtl/scl_regs.v
@@ -276,6 +276,7 @@
   reg       starve_left;
   reg       starve_right;
   reg       starve_live;
+  reg       underrun;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -301,6 +302,15 @@
     end
   end
 
+  // UNDERRUN FLAG
+  // A set wins over a clear in the same cycle, as for the other error bits.
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      underrun <= 1'b0;
+    else
+      underrun <= starve_live | (underrun & ~(error_write & wdata[8]));
+  end
+
   // READ MUX
   reg [31:0] read_value;
 
@@ -316,7 +326,7 @@
       V_START:   read_value = {16'd0, v_start};
       STATUS:    read_value = {23'd0, starve_live, 2'd0, swap_armed, cw_valid, pending_valid,
                                read_active, write_active, coef_set};
-      ERROR:     read_value = {27'd0, error};
+      ERROR:     read_value = {23'd0, underrun, 3'd0, error};
       COEF_HIGH: read_value = coef_high_read;
       default:   read_value = 32'd0;
     endcase
