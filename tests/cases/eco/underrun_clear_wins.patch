--- a/rtl/scl_regs.v
+++ b/rtl/scl_regs.v
@@ -317,7 +317,7 @@
     if (!rst_n)
       underrun <= 1'b0;
     else
-      underrun <= fetch_starved | (underrun & ~(error_write & wdata[8]));
+      underrun <= (fetch_starved | underrun) & ~(error_write & wdata[8]);
   end
 
   // READ MUX
