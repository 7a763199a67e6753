--- a/rtl/scl_hacc.v
+++ b/rtl/scl_hacc.v
@@ -46,9 +46,6 @@
   reg  [2:0]  next_count;
   reg  [9:0]  next_partner_whi;
   reg  [2:0]  next_partner_count;
-  // The bit below the phase has no load here. It is kept so that phase
-  // rounding can later be patched in front of the address with spare gates.
-  (* keep *)
   reg  [29:9] cur_pos;              // accumulator of output x
   reg  [9:0]  cur_whi;
   reg  [9:0]  cur_partner_whi;
@@ -79,6 +76,7 @@
   wire        last_output;
   wire [9:0]  read_word;
   wire [3*HTAPS-1:0] select;
+  wire        phase_full;
 
   // COLUMN CLAMP
   function [10:0] clamp_column;
@@ -154,7 +152,10 @@
 
   assign line_done = emit_now & last_output;
   assign h_read = emit_now;
-  assign h_phase = cur_pos[15:10];
+  // The phase rounds to the nearest of the 64 and holds at 63 rather than wrap, because the
+  // window that cur_pos[29:16] selects stays on the truncated column.
+  assign phase_full = &cur_pos[15:10];
+  assign h_phase = phase_full ? 6'd63 : cur_pos[15:10] + {5'd0, cur_pos[9]};
 
   // TAP SELECTS
   // Pixel index of each tap in the filter window, counted down from the odd
