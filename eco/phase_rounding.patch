--- a/model/scaler.py
+++ b/model/scaler.py
@@ -11,6 +11,7 @@
 TAP_OFFSET = {4: 1, 5: 2, 6: 2}
 STEP_MIN = 0x02000
 STEP_MAX = 0x80000
+STEPPINGS = ("A", "B")
 
 
 # SETTINGS
@@ -26,6 +27,7 @@
     h_start: int = 0
     v_start: int = 0
     htaps: int = 4
+    stepping: str = "A"
 
     def __post_init__(self):
         for name in ("src_width", "dst_width"):
@@ -46,6 +48,8 @@
                 raise ValueError(f"{name} {value:#x} is not a 0.16 fraction")
         if self.htaps not in TAP_OFFSET:
             raise ValueError(f"htaps {self.htaps} is not 4, 5 or 6")
+        if self.stepping not in STEPPINGS:
+            raise ValueError(f"stepping {self.stepping!r} is not A or B")
 
     @property
     def half_width(self):
@@ -125,6 +129,15 @@
     return (position >> PHASE_SHIFT) & (PHASES - 1)
 
 
+# Stepping B rounds the horizontal phase to the nearest and holds at the last phase, so that the
+# window, which the integer part selects, never moves with the rounding.
+def h_phase_of(position, stepping="A"):
+    phase = phase_of(position)
+    if stepping == "B" and phase < PHASES - 1:
+        phase += (position >> (PHASE_SHIFT - 1)) & 1
+    return phase
+
+
 def clamp(value, low, high):
     return low if value < low else (high if value > high else value)
 
@@ -156,14 +169,14 @@
             for p, q, r, s in zip(*plane_rows)]
 
 
-def horizontal_pass(vrow, start, step, count, htaps, last_column, h_coef):
+def horizontal_pass(vrow, start, step, count, htaps, last_column, h_coef, stepping="A"):
     offset = TAP_OFFSET[htaps]
     gathered = [[] for _ in range(htaps)]
     weights = [[] for _ in range(htaps)]
     for x in range(count):
         position = start + x * step
         first = (position >> FRACTION_BITS) - offset
-        taps = h_coef[phase_of(position)]
+        taps = h_coef[h_phase_of(position, stepping)]
         for tap in range(htaps):
             gathered[tap].append(vrow[clamp(first + tap, 0, last_column)])
             weights[tap].append(taps[tap])
@@ -183,7 +196,8 @@
             plane = planes[colour]
             vrow = vertical_pass([plane[row] for row in rows], v_coef[vphase])
             out_planes[colour].append(horizontal_pass(
-                vrow, start, settings.h_step, count, settings.htaps, last_column, h_coef))
+                vrow, start, settings.h_step, count, settings.htaps, last_column, h_coef,
+                settings.stepping))
     return from_planes(out_planes)
 
 
--- a/model/schedule.py
+++ b/model/schedule.py
@@ -3,7 +3,7 @@
 
 from model.scaler import (
     FRACTION_BITS, GUARD_COLUMNS, TAP_OFFSET,
-    clamp, folded_coefficients, phase_of, pipe_view, round_clamp, source_rows,
+    clamp, folded_coefficients, h_phase_of, pipe_view, round_clamp, source_rows,
 )
 
 SIDES = ("left", "right")
@@ -403,7 +403,7 @@
         columns = {entry[0]: entry[1] for entry in pipe.window}
         position = view.start + x * settings.h_step
         first = (position >> FRACTION_BITS) - TAP_OFFSET[settings.htaps]
-        taps = frame.source.h_coef[phase_of(position)]
+        taps = frame.source.h_coef[h_phase_of(position, settings.stepping)]
         values = []
         for tap in range(settings.htaps):
             column = clamp(first + tap, 0, view.last_column)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,7 +3,7 @@
 import pytest
 
 from model.scaler import (
-    FrameSettings, GUARD_COLUMNS, STEP_MAX, STEP_MIN, folded_coefficients, local_image,
+    FrameSettings, GUARD_COLUMNS, STEP_MAX, STEP_MIN, folded_coefficients, h_phase_of, local_image,
     nominal_step, pack_coefficients, pack_pixel, pipe_view, pipe_views, scale, scale_split,
     scaling, seam_in_range, unpack_coefficients, unpack_pixel, vertical_pass,
 )
@@ -338,3 +338,49 @@
     settings = scaling(64, 16, 128, 16, 4)
     with pytest.raises(Deadlock):
         run_frames([FrameInput(settings)], release_distance=3)
+
+
+# STEPPING B
+
+def test_rounded_phase_is_nearest_and_holds_at_63():
+    for phase in range(64):
+        for below in range(1024):
+            position = (7 << 16) | (phase << 10) | below
+            nearest = phase + (1 if below >= 512 else 0)
+            assert h_phase_of(position, "B") == min(nearest, 63)
+            assert h_phase_of(position) == phase
+
+
+def test_stepping_b_changes_only_the_horizontal_phase():
+    rnd = random.Random(11)
+    settings_a = FrameSettings(64, 5, 90, 7, 0xB60B, 0x9249, 0x0200, 0x0200)
+    settings_b = FrameSettings(64, 5, 90, 7, 0xB60B, 0x9249, 0x0200, 0x0200, stepping="B")
+    image = random_image(rnd, 64, 5)
+    v_coef = random_coefficients(rnd, 4)
+    flat = [[16, 16, 16, 16]] * 64
+    assert scale(settings_b, flat, v_coef, image) == scale(settings_a, flat, v_coef, image)
+    h_coef = random_coefficients(rnd, 4)
+    shifted = [h_coef[min(p + 1, 63)] for p in range(64)]
+    rounded_up = scale(settings_a, shifted, v_coef, image)
+    truncated = scale(settings_a, h_coef, v_coef, image)
+    output = scale(settings_b, h_coef, v_coef, image)
+    for y in range(settings_b.dst_height):
+        for x in range(settings_b.dst_width):
+            position = settings_b.h_start + x * settings_b.h_step
+            up = (position >> 9) & 1 and (position >> 10) & 63 != 63
+            assert output[y][x] == (rounded_up if up else truncated)[y][x]
+
+
+def test_stepping_b_split_matches_full_width_at_every_start_phase():
+    rnd = random.Random(12)
+    phases = set()
+    for start in range(0, 65536, 256):
+        settings = FrameSettings(128, 4, 192, 4, 0xAAAB, 0x10000, start, 0, stepping="B")
+        assert seam_in_range(settings)
+        h_coef = random_coefficients(rnd, 4)
+        v_coef = random_coefficients(rnd, 4)
+        image = random_image(rnd, 128, 4)
+        assert scale_split(settings, h_coef, v_coef, image) == scale(settings, h_coef, v_coef, image)
+        right = pipe_views(settings)[1].start
+        phases.add((right >> 9) & 127)
+    assert len(phases) == 128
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
--- a/tb/pawpaw_scl_ref_pkg.sv
+++ b/tb/pawpaw_scl_ref_pkg.sv
@@ -48,6 +48,16 @@
     return int'((value >>> 10) & 63);
   endfunction
 
+  // Stepping B rounds the horizontal phase to the nearest and holds at 63. Stepping A truncates.
+  bit round_phase = 1'b0;
+
+  function automatic int horizontal_phase_of(longint value);
+    int phase;
+    phase = phase_of(value);
+    if (round_phase && phase < PHASES - 1) phase += int'((value >>> 9) & 1);
+    return phase;
+  endfunction
+
   function automatic int filter_output(int sum);
     return clamp((sum + 32) >>> 6, 0, 1023);
   endfunction
@@ -202,7 +212,7 @@
       line_rows(line, rows, vphase);
       if (!set.vknown[vphase]) return 1'b0;
       for (int x = 0; x < out_width; x++)
-        if (!set.hknown[phase_of(position(settings.h_start, settings.h_step, x))]) return 1'b0;
+        if (!set.hknown[horizontal_phase_of(position(settings.h_start, settings.h_step, x))]) return 1'b0;
       return 1'b1;
     endfunction
 
@@ -248,7 +258,7 @@
         int     value[3];
         horizontal_position = position(settings.h_start, settings.h_step, x);
         first_column = integer_part(horizontal_position) - HOFFSET;
-        hphase = phase_of(horizontal_position);
+        hphase = horizontal_phase_of(horizontal_position);
         for (int plane = 0; plane < 3; plane++) begin
           int sum;
           sum = 0;
--- a/tb/pawpaw_scl_stepb.svh
+++ b/tb/pawpaw_scl_stepb.svh
@@ -0,0 +1,71 @@
+  // TESTS ADDED IN STEPPING B
+  // Each runs after the stepping A test of its run, named by +then=NAME, so that the bench keeps
+  // its twelve runs and every stepping A test runs as it is.
+  task automatic run_then(string name);
+    case (name)
+      "rounding": test_rounding();
+      default:    fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // PHASE ROUNDING
+  // One frame for each right start position of the 64 phases with the bit below the phase at 0
+  // and at 1, so that the right pipe starts on every rounding case, the held phase 63 included.
+  // The outputs of all frames reach each of these 128 cases in both pipes.
+  function automatic int rounding_case(longint value);
+    return int'((value >>> 9) & 127);
+  endfunction
+
+  task automatic test_rounding();
+    localparam int WIDTHS[5] = '{64, 66, 98, 126, 70};
+    localparam int OUT_WIDTHS[3] = '{96, 128, 160};
+    settings_t frames[$];
+    bit left_seen[2 * PHASES];
+    bit right_seen[2 * PHASES];
+    int held;
+
+    held = 0;
+    for (int k = 0; k < 2 * PHASES; k++) begin
+      settings_t s;
+      int half;
+      forever begin
+        int width;
+        int out_width;
+        int step;
+        longint base;
+        width = WIDTHS[random_below(5)];
+        out_width = OUT_WIDTHS[random_below(3)];
+        s = make_settings(width, 4, out_width, random_range(4, 5));
+        step = int'(s.h_step);
+        step = step + random_range(-step / 8, step / 8);
+        s.h_step = 20'(step);
+        base = longint'(out_width / 2) * longint'(step);
+        s.h_start = 16'(longint'(k * 512 + random_below(512)) - base);
+        s.v_start = 16'(random_below(65536));
+        if (seam_in_range(s) && rounding_case(position(s.h_start, s.h_step, out_width / 2)) == k) break;
+      end
+      half = int'(s.dst_width) / 2;
+      for (int x = 0; x < int'(s.dst_width); x++) begin
+        int found;
+        found = rounding_case(position(s.h_start, s.h_step, x));
+        if (x < half) left_seen[found] = 1'b1;
+        else right_seen[found] = 1'b1;
+        if (found == 2 * PHASES - 1) held++;
+      end
+      frames.push_back(s);
+    end
+    for (int k = 0; k < 2 * PHASES; k++) begin
+      if (!left_seen[k]) fail($sformatf("left pipe never at phase %0d with the bit below at %0d", k / 2, k % 2));
+      if (!right_seen[k]) fail($sformatf("right pipe never at phase %0d with the bit below at %0d", k / 2, k % 2));
+    end
+    if (held < 8) fail($sformatf("only %0d outputs at phase 63 with the bit below set", held));
+    $display("rounding: %0d frames, %0d outputs held at phase 63", frames.size(), held);
+
+    min_beats += output_beats(frames);
+    min_pixels += 2 * output_beats(frames);
+    prepare_coefficients(COEF_RANDOM);
+    send_sequence(frames, IMAGE_RANDOM);
+    wait_video_idle();
+    expect_errors("rounding");
+  endtask
+
--- a/tb/pawpaw_scl_tb.sv
+++ b/tb/pawpaw_scl_tb.sv
@@ -943,7 +943,7 @@
 
   // phases that a frame of these settings reads
   function automatic void phases_used(settings_t s, ref bit hused[PHASES], ref bit vused[PHASES]);
-    for (int x = 0; x < int'(s.dst_width); x++) hused[phase_of(position(s.h_start, s.h_step, x))] = 1'b1;
+    for (int x = 0; x < int'(s.dst_width); x++) hused[horizontal_phase_of(position(s.h_start, s.h_step, x))] = 1'b1;
     for (int y = 0; y < int'(s.dst_height); y++) vused[phase_of(position(s.v_start, s.v_step, y))] = 1'b1;
   endfunction
 
@@ -2255,14 +2255,18 @@
     expect_errors("workload");
   endtask
 
+`include "pawpaw_scl_stepb.svh"
+
   // MAIN
   initial begin : main
     real watchdog_ns;
+    string then_test;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.47;
     verbose = $test$plusargs("verbose");
     for (int i = 0; i < 4; i++) random_state[i] = 32'(seed) * 32'h9E37_79B9 + 32'(i) * 32'h7F4A_7C15 + 32'h1234_5678;
+    pawpaw_scl_ref_pkg::round_phase = 1'b1;
     coef_sets[0] = new();
     coef_sets[1] = new();
     programmed = reset_settings();
@@ -2272,6 +2276,7 @@
       "edges", "apb_resets":                      watchdog_ns = 2_000_000.0;
       default:                                    watchdog_ns = 1_000_000.0;
     endcase
+    if ($value$plusargs("then=%s", then_test)) watchdog_ns += 2_000_000.0;
 
     fork
       begin
@@ -2297,6 +2302,7 @@
       "mixed":     test_mixed();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
+    if (then_test != "") run_then(then_test);
     finish_run();
   end
 
