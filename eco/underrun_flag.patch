--- a/model/scaler.py
+++ b/model/scaler.py
@@ -266,3 +266,32 @@
     right_first = (h_position(settings, settings.half_dst_width) >> FRACTION_BITS) - offset
     left_last = (h_position(settings, settings.half_dst_width - 1) >> FRACTION_BITS) - offset + settings.htaps - 1
     return right_first >= half - GUARD_COLUMNS and left_last <= half + GUARD_COLUMNS - 1
+
+
+# UNDERRUN FLAG
+# The terms of one clk cycle that the underrun set reads. waiting is either pipe's starvation
+# term, in_frame is STATUS[1], idle is vin_ready high and vin_valid low in the cycle before, and
+# each pipe's write buffer and credits count what is still on its way to the line stores.
+WRITE_CREDITS = 4
+
+
+@dataclass(frozen=True)
+class UnderrunTerms:
+    waiting: bool
+    in_frame: bool
+    idle: bool
+    beat_before: bool = False
+    buffered: tuple = (0, 0)
+    credits: tuple = (WRITE_CREDITS, WRITE_CREDITS)
+
+
+# Stepping A has no flag, and its entry is STATUS[8]'s starvation term. Stepping B sets the flag
+# only on fetch starvation, with nothing accepted still on its way to the stores.
+def underrun_set(terms, stepping="A"):
+    if stepping not in STEPPINGS:
+        raise ValueError(f"stepping {stepping!r} is not A or B")
+    if stepping == "A":
+        return terms.waiting and terms.idle
+    drained = (not terms.beat_before and terms.buffered == (0, 0)
+               and terms.credits == (WRITE_CREDITS, WRITE_CREDITS))
+    return terms.waiting and terms.in_frame and terms.idle and drained
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,11 +1,13 @@
 import random
+from dataclasses import replace
 
 import pytest
 
 from model.scaler import (
     FrameSettings, GUARD_COLUMNS, STEP_MAX, STEP_MIN, folded_coefficients, h_phase_of, local_image,
     nominal_step, pack_coefficients, pack_pixel, pipe_view, pipe_views, scale, scale_split,
-    scaling, seam_in_range, unpack_coefficients, unpack_pixel, vertical_pass,
+    scaling, seam_in_range, underrun_set, unpack_coefficients, unpack_pixel, UnderrunTerms,
+    vertical_pass,
 )
 from model.schedule import (
     GUARD_BASE, GUARD_WORDS, SIDES, Deadlock, DualPipeSchedule, FrameInput, ScheduleError,
@@ -384,3 +386,40 @@
         right = pipe_views(settings)[1].start
         phases.add((right >> 9) & 127)
     assert len(phases) == 128
+
+
+# UNDERRUN SET TERM
+
+FETCH_STARVED = UnderrunTerms(waiting=True, in_frame=True, idle=True)
+
+
+def test_underrun_sets_on_fetch_starvation_in_both_steppings():
+    assert underrun_set(FETCH_STARVED, "A")
+    assert underrun_set(FETCH_STARVED, "B")
+
+
+@pytest.mark.parametrize("case", [
+    "frame end", "row draining", "credit out", "beat before",
+])
+def test_stepping_b_ignores_rows_on_their_way(case):
+    terms = {
+        "frame end": UnderrunTerms(waiting=True, in_frame=False, idle=True, buffered=(1, 2)),
+        "row draining": UnderrunTerms(waiting=True, in_frame=True, idle=True, buffered=(0, 1), credits=(4, 3)),
+        "credit out": UnderrunTerms(waiting=True, in_frame=True, idle=True, credits=(3, 4)),
+        "beat before": UnderrunTerms(waiting=True, in_frame=True, idle=True, beat_before=True),
+    }[case]
+    assert underrun_set(terms, "A")
+    assert not underrun_set(terms, "B")
+
+
+def test_every_term_of_stepping_b_is_needed():
+    for name in ("waiting", "in_frame", "idle"):
+        assert not underrun_set(replace(FETCH_STARVED, **{name: False}), "B")
+    assert underrun_set(replace(FETCH_STARVED, in_frame=False), "A")
+    assert not underrun_set(replace(FETCH_STARVED, waiting=False), "A")
+    assert not underrun_set(replace(FETCH_STARVED, idle=False), "A")
+
+
+def test_underrun_set_refuses_an_unknown_stepping():
+    with pytest.raises(ValueError):
+        underrun_set(FETCH_STARVED, "C")
--- a/rtl/pawpaw_scl.v
+++ b/rtl/pawpaw_scl.v
@@ -104,6 +104,7 @@
   wire        take_sof;
   wire [3:0]  input_error;
   wire        write_active;
+  wire        buffers_empty;
   wire        wr_valid_left;
   wire        wr_guard_left;
   wire        wr_eol_left;
@@ -132,6 +133,7 @@
     .take_sof        (take_sof),
     .error_pulse     (input_error),
     .write_active    (write_active),
+    .buffers_empty   (buffers_empty),
     .wr_valid_left   (wr_valid_left),
     .wr_guard_left   (wr_guard_left),
     .wr_eol_left     (wr_eol_left),
@@ -215,6 +217,7 @@
     .input_error        (input_error),
     .write_active       (write_active),
     .input_idle         (input_idle),
+    .input_drained      (buffers_empty),
     .enable             (enable),
     .src_half           (src_half),
     .src_height         (src_height),
--- a/rtl/scl_regs.v
+++ b/rtl/scl_regs.v
@@ -22,6 +22,7 @@
   input  wire [3:0]           input_error,
   input  wire                 write_active,
   input  wire                 input_idle,
+  input  wire                 input_drained,   // write buffers empty and every credit back
   output reg                  enable,
   output wire [9:0]           src_half,
   output reg  [11:0]          src_height,
@@ -276,6 +277,7 @@
   reg       starve_left;
   reg       starve_right;
   reg       starve_live;
+  reg       underrun;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -301,6 +303,22 @@
     end
   end
 
+  // UNDERRUN FLAG
+  // A reader that waits while nothing accepted is still on its way to the stores waits for a
+  // beat that the source has not sent. An idle input took no beat in the cycle before, so the
+  // port register is empty too. The pipes' own starvation terms are taken, a cycle ahead of
+  // starve_left and starve_right, so that a row which has just drained never counts: its last
+  // credit comes back in the cycle in which the pipe's term falls. A set wins over a clear in
+  // the same cycle, as for the other error bits.
+  wire fetch_starved = (st_starve_left | st_starve_right) & write_active & input_idle & input_drained;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      underrun <= 1'b0;
+    else
+      underrun <= fetch_starved | (underrun & ~(error_write & wdata[8]));
+  end
+
   // READ MUX
   reg [31:0] read_value;
 
@@ -316,7 +334,7 @@
       V_START:   read_value = {16'd0, v_start};
       STATUS:    read_value = {23'd0, starve_live, 2'd0, swap_armed, cw_valid, pending_valid,
                                read_active, write_active, coef_set};
-      ERROR:     read_value = {27'd0, error};
+      ERROR:     read_value = {23'd0, underrun, 3'd0, error};
       COEF_HIGH: read_value = coef_high_read;
       default:   read_value = 32'd0;
     endcase
--- a/rtl/scl_split.v
+++ b/rtl/scl_split.v
@@ -21,6 +21,7 @@
   output wire         take_sof,        // pending set capture
   output reg  [3:0]   error_pulse,
   output reg          write_active,
+  output wire         buffers_empty,   // both buffers empty, every credit back
 
   // LEFT PIPE WRITES
   output wire         wr_valid_left,
@@ -115,6 +116,7 @@
   wire [1:0] credit_return = {wr_credit_right, wr_credit_left};
 
   wire [1:0] fits;
+  wire [1:0] side_empty;
   wire [1:0] wr_valid;
   wire [1:0] wr_guard;
   wire [1:0] wr_eol;
@@ -144,6 +146,9 @@
 
       assign fits[side] = ({1'b0, count_next} + bound) <= DEPTH;
 
+      // Credits never exceed CREDITS (4), so bit 2 alone marks every credit back.
+      assign side_empty[side] = (count == 3'd0) & credits[2];
+
       // BUFFER WRITE
       integer i;
       always @(posedge clk) begin
@@ -235,6 +240,7 @@
     end
   end
 
+  assign buffers_empty = &side_empty;
   assign wr_valid_left = wr_valid[0];
   assign wr_guard_left = wr_guard[0];
   assign wr_eol_left = wr_eol[0];
--- a/tb/pawpaw_scl_stepb.svh
+++ b/tb/pawpaw_scl_stepb.svh
@@ -4,6 +4,7 @@
   task automatic run_then(string name);
     case (name)
       "rounding": test_rounding();
+      "underrun": test_underrun();
       default:    fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -69,3 +70,406 @@
     expect_errors("rounding");
   endtask
 
+  // UNDERRUN FLAG
+  task automatic expect_underrun(bit expected, string where);
+    logic [31:0] data;
+    reg_read(ADDR_ERROR, data);
+    if (data[8] !== expected) fail($sformatf("%s: ERROR[8] reads %b, expected %b", where, data[8], expected));
+  endtask
+
+  task automatic expect_starving(bit expected, string where);
+    logic [31:0] status;
+    reg_read(ADDR_STATUS, status);
+    if (status[8] !== expected) fail($sformatf("%s: STATUS[8] reads %b, expected %b", where, status[8], expected));
+  endtask
+
+  task automatic clear_underrun(string where);
+    reg_write(ADDR_ERROR, 32'h0000_0100);
+    expect_underrun(1'b0, where);
+  endtask
+
+  // The source stops after four rows of a frame and the pipes wait for the fifth.
+  task automatic stop_input_in_frame(settings_t s);
+    int base;
+    base = frames_accepted;
+    send_frame(s, IMAGE_RANDOM);
+    wait_accepted(base + 1);
+    while (input_frame != null && input_row < 4) @(posedge clk);
+    source_paused = 1'b1;
+    wait_clk(3000);
+  endtask
+
+  // first output line whose taps reach this source row
+  function automatic int first_line_needing(settings_t s, int row);
+    for (int y = 0; y < int'(s.dst_height); y++)
+      if (clamp(integer_part(position(s.v_start, s.v_step, y)) + 2, 0, int'(s.src_height) - 1) >= row) return y;
+    return -1;
+  endfunction
+
+  // The source goes idle for this many cycles before beat (row, beat) of the frame.
+  task automatic send_frame_with_pause(settings_t s, image_t image, int row, int beat, int cycles);
+    int index;
+    index = source_queue.size() + row * (int'(s.src_width) / 2) + beat;
+    send_frame(s, image);
+    source_queue[index].gap = cycles;
+  endtask
+
+  // The port has shown every line of the frame before this one and no beat of it. While the
+  // line's last row is not yet written, the pipes are then between lines and wait for it.
+  function automatic bit output_waits_at(int frame, int line);
+    return output_queue.size() != 0 && output_queue[0].number == frame && out_line == line && out_beat == 0;
+  endfunction
+
+  function automatic bit output_before(int frame, int line);
+    return output_queue.size() != 0 && output_queue[0].number == frame && out_line <= line;
+  endfunction
+
+  function automatic bit output_pending(int frame);
+    foreach (output_queue[i]) if (output_queue[i].number == frame) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // idle input cycles inside input frames, and the longest idle span with vin_ready high
+  longint idle_in_frame_cycles = 0;
+  int     idle_span_ready = 0;
+  int     longest_ready_span = 0;
+
+  always @(posedge clk) begin : idle_monitor
+    if (!vin_valid && input_frame != null) idle_in_frame_cycles++;
+    if (vin_valid) idle_span_ready = 0;
+    else if (vin_ready) idle_span_ready++;
+    if (idle_span_ready > longest_ready_span) longest_ready_span = idle_span_ready;
+  end
+
+  // Frames at full rate with a blanking before each later frame and after the last. Each frame's
+  // last beat must find the port before the first line that needs that row, and with
+  // wait_required exactly at its start, so that the pipes wait for the last row while it drains.
+  // ERROR[8] is polled through every blanking.
+  // FRAME MARKS
+  // A process of its own marks each frame's start and end and where the output stood then,
+  // beside the polling loop of blanked_frames, which arms it. A fork in the task stops the
+  // simulator from inlining the testbench, whose build then takes five times as long.
+  longint frame_end[$];
+  longint frame_start[$];
+  int marks_base;
+  int marks_count;
+  int marks_need;
+  int waiting_ends;
+  int needed_ends;
+  bit marks_armed = 1'b0;
+  bit marks_done;
+
+  always begin
+    wait (marks_armed);
+    for (int i = 0; i < marks_count; i++) begin
+      wait_accepted(marks_base + i + 1);
+      frame_start.push_back(clk_cycle);
+      while (input_frame != null) @(posedge clk);
+      frame_end.push_back(clk_cycle);
+      if (output_waits_at(marks_base + i, marks_need)) waiting_ends++;
+      if (output_before(marks_base + i, marks_need)) needed_ends++;
+    end
+    marks_done = 1'b1;
+    marks_armed = 1'b0;
+  end
+
+  task automatic blanked_frames(settings_t s, int count, int blanking, bit wait_required, string name);
+    int need;
+    int base;
+    int polls;
+    int blank_polls;
+    int status_polls;
+    int starving_seen;
+    int set_polls;
+    int first;
+    longint idle_before;
+    logic [31:0] data;
+
+    program_settings(s);
+    clear_underrun($sformatf("%s: before the frames", name));
+    base = frames_accepted;
+    need = first_line_needing(s, int'(s.src_height) - 1);
+    for (int i = 0; i < count; i++) begin
+      first = source_queue.size();
+      send_frame(s, IMAGE_RAMP);
+      if (i > 0) source_queue[first].gap = blanking;
+    end
+    min_beats += count * output_beats({s});
+    min_pixels += 2 * count * output_beats({s});
+    waiting_ends = 0;
+    needed_ends = 0;
+    longest_ready_span = 0;
+    idle_before = idle_in_frame_cycles;
+    frame_start.delete();
+    frame_end.delete();
+    marks_base = base;
+    marks_count = count;
+    marks_need = need;
+    marks_done = 1'b0;
+    marks_armed = 1'b1;
+
+    polls = 0;
+    blank_polls = 0;
+    status_polls = 0;
+    starving_seen = 0;
+    set_polls = 0;
+    while (!video_idle()) begin
+      bit blank;
+      blank = input_frame == null;
+      reg_read(ADDR_ERROR, data);
+      polls++;
+      if (blank) blank_polls++;
+      if (data[8] !== 1'b0) begin
+        if (set_polls == 0)
+          fail($sformatf("%s: ERROR[8] reads %b at poll %0d, expected 0", name, data[8], polls));
+        set_polls++;
+      end
+      if (blank) begin
+        reg_read(ADDR_STATUS, data);
+        status_polls++;
+        if (data[8]) starving_seen++;
+      end
+    end
+    wait (marks_done);
+    wait_video_idle();
+    expect_underrun(1'b0, $sformatf("%s: after the last blanking", name));
+
+    // the scenario
+    if (needed_ends != count || (wait_required && waiting_ends != count))
+      fail($sformatf("bench schedule: %s: of %0d frame ends, %0d found the port before line %0d and %0d waiting at it",
+                     name, count, needed_ends, need, waiting_ends));
+    for (int i = 1; i < count; i++)
+      if (frame_start[i] - frame_end[i - 1] < blanking)
+        fail($sformatf("bench schedule: %s: blanking %0d lasted %0d cycles", name, i, frame_start[i] - frame_end[i - 1]));
+    if (idle_in_frame_cycles != idle_before)
+      fail($sformatf("bench schedule: %s: %0d idle input cycles inside frames", name, idle_in_frame_cycles - idle_before));
+    if (longest_ready_span < blanking - 20)
+      fail($sformatf("bench schedule: %s: vin_ready high for only %0d cycles of a blanking", name, longest_ready_span));
+    if (blank_polls < 3 * count) fail($sformatf("bench schedule: %s: only %0d ERROR polls in blanking", name, blank_polls));
+    $display("underrun %s: %0d frames, blankings of %0d cycles and more, the port before line %0d at %0d frame ends and waiting at it at %0d, %0d ERROR polls (%0d in blanking), STATUS[8] read 1 in %0d of %0d blanking polls, ERROR[8] read 1 in %0d polls",
+             name, count, blanking, need, needed_ends, waiting_ends, polls, blank_polls, starving_seen, status_polls, set_polls);
+  endtask
+
+  // The source pauses after the last row that the frame's last output line needs. Rows below it
+  // were accepted a whole line earlier, and the port has shown the line before, so the pipes wait
+  // only for this row to drain. The frame's output then ends while its input is still open.
+  task automatic line_drain_pause(settings_t s, int pause, string name);
+    int base;
+    int last_line;
+    int row;
+    bit waiting;
+    bit output_done;
+    int polls;
+    int set_polls;
+    int late_starving;
+    int in_frame_polls;
+    logic [31:0] data;
+    logic [31:0] status;
+
+    base = frames_accepted;
+    last_line = int'(s.dst_height) - 1;
+    row = clamp(integer_part(position(s.v_start, s.v_step, last_line)) + 2, 0, int'(s.src_height) - 1);
+    if (row >= int'(s.src_height) - 1 || first_line_needing(s, row) != last_line)
+      fail($sformatf("bench: %s: row %0d is not needed by the last output line alone", name, row));
+    program_settings(s);
+    clear_underrun($sformatf("%s: before the frame", name));
+    send_frame_with_pause(s, IMAGE_RANDOM, row + 1, 0, pause);
+    min_beats += output_beats({s});
+    min_pixels += 2 * output_beats({s});
+    wait_accepted(base + 1);
+    while (input_frame != null && input_row <= row) @(posedge clk);
+    waiting = output_waits_at(base, last_line);
+    longest_ready_span = 0;
+
+    polls = 0;
+    in_frame_polls = 0;
+    set_polls = 0;
+    late_starving = 0;
+    output_done = 1'b0;
+    while (input_frame != null && input_row == row + 1 && input_beat == 0) begin
+      bit ended;
+      ended = !output_pending(base);
+      reg_read(ADDR_ERROR, data);
+      polls++;
+      if (data[8] !== 1'b0) begin
+        if (set_polls == 0) fail($sformatf("%s: ERROR[8] reads %b at poll %0d of the pause, expected 0", name, data[8], polls));
+        set_polls++;
+      end
+      reg_read(ADDR_STATUS, status);
+      if (status[1]) in_frame_polls++;
+      if (ended && status[8] !== 1'b0) begin
+        if (late_starving == 0) fail($sformatf("%s: STATUS[8] reads 1 after the frame's output ended", name));
+        late_starving++;
+      end
+      output_done = output_done | ended;
+    end
+    wait_video_idle();
+    expect_underrun(1'b0, $sformatf("%s: after the frame", name));
+
+    if (!waiting) fail($sformatf("bench schedule: %s: the port was not waiting at line %0d when row %0d ended", name, last_line, row));
+    if (!output_done) fail($sformatf("bench schedule: %s: the frame's output did not end in the pause", name));
+    if (in_frame_polls < 10) fail($sformatf("bench schedule: %s: STATUS[1] read 1 in only %0d polls of the pause", name, in_frame_polls));
+    if (longest_ready_span < pause - 20)
+      fail($sformatf("bench schedule: %s: vin_ready high for only %0d cycles of the pause", name, longest_ready_span));
+    $display("underrun %s: pause of %0d cycles after row %0d, which only line %0d needs, %0d ERROR polls with STATUS[1] at 1 in %0d, output ended in the pause %0d, ERROR[8] read 1 in %0d polls",
+             name, pause, row, last_line, polls, in_frame_polls, output_done, set_polls);
+  endtask
+
+  // The source stops before beat (row, beat) while the port waits at the line that needs the row
+  // (line, beat 0). A stop at beat 0 leaves the row unsent. ERROR[8] must read 1 within the stop,
+  // and STATUS[8] must show the pipes waiting.
+  task automatic fetch_starvation(settings_t s, int row, int beat, int pause, string name);
+    int base;
+    int line;
+    bit waiting;
+    bit seen;
+    bit lost;
+    int polls;
+    int starving_polls;
+    longint stop_cycle;
+    logic [31:0] data;
+    logic [31:0] status;
+
+    base = frames_accepted;
+    line = first_line_needing(s, row);
+    program_settings(s);
+    clear_underrun($sformatf("%s: before the frame", name));
+    send_frame_with_pause(s, IMAGE_RANDOM, row, beat, pause);
+    min_beats += output_beats({s});
+    min_pixels += 2 * output_beats({s});
+    wait_accepted(base + 1);
+    while (input_frame != null && (input_row < row || (input_row == row && input_beat < beat))) @(posedge clk);
+    stop_cycle = clk_cycle;
+    longest_ready_span = 0;
+
+    // the port has shown the lines before and then waits
+    while (!output_waits_at(base, line) && clk_cycle - stop_cycle < pause / 2) @(posedge clk);
+    waiting = output_waits_at(base, line);
+
+    polls = 0;
+    starving_polls = 0;
+    seen = 1'b0;
+    lost = 1'b0;
+    while (input_frame != null && input_row == row && input_beat == beat) begin
+      reg_read(ADDR_STATUS, status);
+      if (status[8]) starving_polls++;
+      reg_read(ADDR_ERROR, data);
+      polls++;
+      if (seen && data[8] !== 1'b1 && !lost) fail($sformatf("%s: ERROR[8] read 0 after it read 1", name));
+      lost = lost | (seen && data[8] !== 1'b1);
+      seen = seen | data[8];
+    end
+    if (!seen) fail($sformatf("%s: ERROR[8] never read 1 in %0d polls of a %0d-cycle stop", name, polls, pause));
+    wait_video_idle();
+    expect_underrun(1'b1, $sformatf("%s: after the frame", name));
+
+    if (!waiting) fail($sformatf("bench schedule: %s: the port was not waiting at line %0d in the stop", name, line));
+    if (starving_polls < 5) fail($sformatf("bench schedule: %s: STATUS[8] read 1 in only %0d polls of the stop", name, starving_polls));
+    if (longest_ready_span < pause - 20)
+      fail($sformatf("bench schedule: %s: vin_ready high for only %0d cycles of the stop", name, longest_ready_span));
+    $display("underrun %s: stop of %0d cycles before row %0d beat %0d, port waiting at line %0d, STATUS[8] read 1 in %0d of %0d polls, ERROR[8] seen set %0d",
+             name, pause, row, beat, line, starving_polls, polls, seen);
+    clear_underrun($sformatf("%s: cleared", name));
+  endtask
+
+  task automatic test_underrun();
+    settings_t s;
+    settings_t halving;
+    settings_t narrowing;
+    settings_t top_rows;
+    logic [31:0] data;
+    logic [31:0] status;
+    int base;
+
+    // between frames no pipe waits for rows, so a clear leaves 0
+    wait_video_idle();
+    reg_write(ADDR_ERROR, 32'h0000_01FF);
+    expect_underrun(1'b0, "cleared between frames");
+
+    // Frames that the pipes wait for: a 4:1 horizontal downscale takes 16 cycles a line from
+    // rows of 64 beats, and a 2:1 vertical downscale takes two rows a line. The last output line
+    // of top_rows needs rows 2 to 5 of 16.
+    narrowing = make_settings(128, 8, 32, 8);
+    halving = make_settings(128, 32, 128, 16);
+    top_rows = make_settings(128, 16, 32, 4, 0, 0, 0, 20'h10000);
+    s = make_settings(64, 8, 64, 16);
+    prepare_coefficients(COEF_SMOOTH, {narrowing, halving, top_rows, s});
+
+    // source pauses that no pipe waits through
+    blanked_frames(narrowing, 4, 400, 1'b1, "(a) frame-end blanking");
+    line_drain_pause(top_rows, 600, "(b) pause after a row that drains");
+    blanked_frames(halving, 3, 300, 1'b0, "(c) 2:1 vertical downscale with blanking");
+
+    // fetch starvation
+    fetch_starvation(top_rows, 5, 32, 600, "(d) stop in mid-row");
+    fetch_starvation(top_rows, 5, 0, 600, "(e) row late");
+
+    // a stopped input sets it, and it stays set after the input resumes
+    program_settings(s);
+    min_beats += 2 * output_beats({s});
+    min_pixels += 4 * output_beats({s});
+    stop_input_in_frame(s);
+    expect_starving(1'b1, "input stopped in mid-frame");
+    expect_underrun(1'b1, "input stopped in mid-frame");
+
+    // a clear in a cycle that also sets it leaves it set, and so does a write of the other bits
+    reg_write(ADDR_ERROR, 32'h0000_0100);
+    expect_starving(1'b1, "after the clear, input still stopped");
+    expect_underrun(1'b1, "clear while starving");
+    reg_write(ADDR_ERROR, 32'h0000_00FF);
+    expect_underrun(1'b1, "write of bits 7 to 0 while starving");
+    source_paused = 1'b0;
+    wait_video_idle();
+    expect_starving(1'b0, "after the starved frame");
+    expect_underrun(1'b1, "after the starved frame");
+    reg_write(ADDR_ERROR, 32'h0000_0000);
+    expect_underrun(1'b1, "after a write of 0");
+    reg_write(ADDR_ERROR, 32'h0000_0100);
+    expect_underrun(1'b0, "read after the clear");
+
+    // Reads around the set: no read shows it before the input first stops in a frame and the
+    // last words have had time to drain. A STATUS[8] of 1, read once the words of the stop have
+    // drained, is followed by an ERROR[8] of 1. Once read as 1 it stays 1.
+    for (int trial = 0; trial < 4; trial++) begin
+      bit seen;
+      bit starving;
+      reg_write(ADDR_ERROR, 32'h0000_0100);
+      expect_underrun(1'b0, "cleared before a trial");
+      base = frames_accepted;
+      send_frame(s, IMAGE_RANDOM);
+      wait_accepted(base + 1);
+      while (input_frame != null && input_row < 4 + trial) @(posedge clk);
+      wait_clk(random_range(0, 40));
+      source_paused = 1'b1;
+      seen = 1'b0;
+      starving = 1'b0;
+      for (int poll = 0; poll < 200 && !(seen && starving); poll++) begin
+        longint status_start;
+        reg_read(ADDR_ERROR, data);
+        if (data[8] && underrun_possible_cycle < underrun_cleared)
+          fail("ERROR[8] read 1 with no drained idle input in a frame since the clear");
+        if (seen && !data[8]) fail("ERROR[8] read 0 after it read 1");
+        if (starving && !data[8]) fail("ERROR[8] read 0 in a read that started after STATUS[8] read 1 with the input drained");
+        seen = seen | data[8];
+        status_start = clk_cycle;
+        reg_read(ADDR_STATUS, status);
+        if (status_start - last_word_cycle >= 32) starving = starving | status[8];
+      end
+      if (!(seen && starving)) fail($sformatf("bench schedule: trial %0d never saw the flag set", trial));
+      source_paused = 1'b0;
+      wait_video_idle();
+    end
+
+    // presetn alone keeps it, rst_n clears it
+    stop_input_in_frame(s);
+    source_paused = 1'b0;
+    wait_video_idle();
+    assert_resets(1'b0, 1'b1);
+    first_access_after_reset();
+    expect_underrun(1'b1, "after presetn alone");
+    assert_resets(1'b1, 1'b0);
+    first_access_after_reset();
+    expect_underrun(1'b0, "after rst_n");
+    expect_errors("underrun");
+  endtask
+
--- a/tb/pawpaw_scl_tb.sv
+++ b/tb/pawpaw_scl_tb.sv
@@ -263,6 +263,33 @@
   int      coefficient_write_open = -1;    // phase, vertical ones from 64
   logic [7:0] expected_error = '0;
 
+  // UNDERRUN FLAG MODEL
+  // ERROR[8] can read 1 only after a cycle with vin_ready high and vin_valid low inside an input
+  // frame, at least UNDERRUN_DRAIN cycles after the last accepted beat that carried a word, and
+  // later than the start of the last write that cleared it or the last rst_n. The reader's wait
+  // is not modelled, so the flag may also read 0 then. Two cycles are allowed for STATUS[1] to
+  // fall after a frame's last beat.
+  localparam int UNDERRUN_DRAIN = 4;
+  localparam int UNDERRUN_FRAME_SLACK = 2;
+
+  longint underrun_possible_cycle = -1;
+  longint underrun_cleared = 0;
+  longint write_start_cycle = 0;
+  longint input_open_cycle = -100;
+  longint last_word_cycle = -100;
+
+  always @(posedge clk) begin : underrun_model
+    if (input_frame != null) input_open_cycle = clk_cycle;
+    if (vin_ready && !vin_valid && clk_cycle - input_open_cycle <= UNDERRUN_FRAME_SLACK &&
+        clk_cycle - last_word_cycle >= UNDERRUN_DRAIN)
+      underrun_possible_cycle = clk_cycle;
+  end
+
+  function automatic logic [31:0] register_mask(logic [11:0] address);
+    if (address == ADDR_ERROR && underrun_possible_cycle >= underrun_cleared) return 32'hFFFF_FEFF;
+    return '1;
+  endfunction
+
   coefficient_set coef_sets[2];
   int      active_model = 0;
   int      swap_target = -1;    // output frame that takes the armed swap
@@ -324,7 +351,10 @@
       ADDR_V_STEP:    programmed.v_step = data[19:0];
       ADDR_H_START:   programmed.h_start = data[15:0];
       ADDR_V_START:   programmed.v_start = data[15:0];
-      ADDR_ERROR:     expected_error = expected_error & ~data[7:0];
+      ADDR_ERROR: begin
+        expected_error = expected_error & ~data[7:0];
+        if (data[8]) underrun_cleared = write_start_cycle - 8;
+      end
       default: begin
         if (is_coefficient(address) && swap_target >= 0) begin
           forget_phase(address);
@@ -358,6 +388,7 @@
     bit error;
     if (is_settings_register(address)) settings_writes_open++;
     if (is_coefficient(address)) coefficient_write_open = int'(address[8:2]);
+    write_start_cycle = clk_cycle;
     apb_access(1'b1, address, data, unused, error);
     if (is_settings_register(address)) settings_writes_open--;
     coefficient_write_open = -1;
@@ -380,7 +411,7 @@
   endtask
 
   task automatic reg_check(logic [11:0] address);
-    reg_expect(address, register_model(address));
+    reg_expect(address, register_model(address), register_mask(address));
   endtask
 
   // VIDEO SOURCE
@@ -468,6 +499,8 @@
     end
 
     input_frame.put_beat(input_row, input_beat, left, right);
+    if (input_beat % 2 == 1 || input_frame.half % 2 == 1 || eol || input_beat == input_frame.half - 1)
+      last_word_cycle = clk_cycle;
     if (input_row == input_frame.height - 1 && input_beat == 1 && previous_frame_in_output(input_frame.number))
       fail($sformatf("frame %0d: second beat of its last source line accepted while its settings wait for frame %0d",
                      input_frame.number, input_frame.number - 1));
@@ -965,6 +998,7 @@
     line_compare = 1'b0;
     programmed = reset_settings();
     expected_error = '0;
+    underrun_cleared = clk_cycle;
     if (coefficient_write_open >= 0) begin
       for (int set = 0; set < 2; set++) begin
         if (coefficient_write_open < 64) coef_sets[set].hknown[coefficient_write_open] = 1'b0;
@@ -1338,7 +1372,7 @@
   task automatic expect_errors(string where);
     logic [31:0] data;
     reg_read(ADDR_ERROR, data);
-    if (data !== {24'd0, expected_error})
+    if ((data & register_mask(ADDR_ERROR)) !== {24'd0, expected_error})
       fail($sformatf("%s: ERROR reads 0x%02h, expected 0x%02h", where, data, expected_error));
   endtask
 
