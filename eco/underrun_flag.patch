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
@@ -69,3 +70,125 @@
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
+  task automatic test_underrun();
+    settings_t s;
+    settings_t halving;
+    logic [31:0] data;
+    logic [31:0] status;
+    int base;
+    int polls;
+
+    // between frames no pipe waits for rows, so a clear leaves 0
+    wait_video_idle();
+    reg_write(ADDR_ERROR, 32'h0000_01FF);
+    expect_underrun(1'b0, "cleared between frames");
+
+    // full-rate input in a 2:1 vertical downscale never sets it
+    halving = make_settings(128, 32, 128, 16);
+    s = make_settings(64, 8, 64, 16);
+    prepare_coefficients(COEF_SMOOTH, {halving, s});
+    program_settings(halving);
+    min_beats += output_beats({halving, halving, halving});
+    min_pixels += 2 * output_beats({halving, halving, halving});
+    for (int i = 0; i < 3; i++) send_frame(halving, IMAGE_RAMP);
+    polls = 0;
+    while (source_queue.size() > 100) begin
+      expect_underrun(1'b0, "full-rate 2:1 vertical downscale");
+      polls++;
+    end
+    if (polls < 20) fail($sformatf("bench: only %0d ERROR polls during the full-rate downscale", polls));
+    wait_video_idle();
+    reg_read(ADDR_ERROR, data);
+    $display("underrun: ERROR[8] reads %b once the full-rate source has stopped after its last frame", data[8]);
+    reg_write(ADDR_ERROR, 32'h0000_0100);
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
+    // Reads around the set: no read that completes before the input first stops shows it, and a
+    // read that starts after STATUS[8] has read 1 shows it. Once read as 1 it stays 1.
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
+        reg_read(ADDR_ERROR, data);
+        if (data[8] && last_idle_cycle < underrun_cleared)
+          fail("ERROR[8] read 1 with no stopped input since the clear");
+        if (seen && !data[8]) fail("ERROR[8] read 0 after it read 1");
+        if (starving && !data[8]) fail("ERROR[8] read 0 in a read that started after STATUS[8] read 1");
+        seen = seen | data[8];
+        reg_read(ADDR_STATUS, status);
+        starving = starving | status[8];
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
@@ -263,6 +263,19 @@
   int      coefficient_write_open = -1;    // phase, vertical ones from 64
   logic [7:0] expected_error = '0;
 
+  // ERROR[8] can read 1 only after a cycle with vin_ready high and vin_valid low, later than the
+  // start of the last write that cleared it or the last rst_n.
+  longint last_idle_cycle = -1;
+  longint underrun_cleared = 0;
+  longint write_start_cycle = 0;
+
+  always @(posedge clk) if (vin_ready && !vin_valid) last_idle_cycle <= clk_cycle;
+
+  function automatic logic [31:0] register_mask(logic [11:0] address);
+    if (address == ADDR_ERROR && last_idle_cycle >= underrun_cleared) return 32'hFFFF_FEFF;
+    return '1;
+  endfunction
+
   coefficient_set coef_sets[2];
   int      active_model = 0;
   int      swap_target = -1;    // output frame that takes the armed swap
@@ -324,7 +337,10 @@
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
@@ -358,6 +374,7 @@
     bit error;
     if (is_settings_register(address)) settings_writes_open++;
     if (is_coefficient(address)) coefficient_write_open = int'(address[8:2]);
+    write_start_cycle = clk_cycle;
     apb_access(1'b1, address, data, unused, error);
     if (is_settings_register(address)) settings_writes_open--;
     coefficient_write_open = -1;
@@ -380,7 +397,7 @@
   endtask
 
   task automatic reg_check(logic [11:0] address);
-    reg_expect(address, register_model(address));
+    reg_expect(address, register_model(address), register_mask(address));
   endtask
 
   // VIDEO SOURCE
@@ -959,6 +976,7 @@
     line_compare = 1'b0;
     programmed = reset_settings();
     expected_error = '0;
+    underrun_cleared = clk_cycle;
     if (coefficient_write_open >= 0) begin
       for (int set = 0; set < 2; set++) begin
         if (coefficient_write_open < 64) coef_sets[set].hknown[coefficient_write_open] = 1'b0;
@@ -1310,7 +1328,7 @@
   task automatic expect_errors(string where);
     logic [31:0] data;
     reg_read(ADDR_ERROR, data);
-    if (data !== {24'd0, expected_error})
+    if ((data & register_mask(ADDR_ERROR)) !== {24'd0, expected_error})
       fail($sformatf("%s: ERROR reads 0x%02h, expected 0x%02h", where, data, expected_error));
   endtask
 
