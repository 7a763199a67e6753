--- a/rtl/scl_regs.v
+++ b/rtl/scl_regs.v
@@ -308,7 +308,7 @@
     if (!rst_n)
       underrun <= 1'b0;
     else
-      underrun <= starve_live | (underrun & ~(error_write & wdata[8]));
+      underrun <= (starve_live | underrun) & ~(error_write & wdata[8]);
   end
 
   // READ MUX
