module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 8.47;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_OFFSET = 3.3;
  localparam real RESET_LENGTH = 101.64;    // 12 clk periods, over the minimum of 10 clk and 4 pclk
  localparam int  APB_TIMEOUT = 200;        // pclk cycles
  localparam int  DRAIN_TIMEOUT = 200000;   // clk cycles

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SRC_SIZE = 12'h008;
  localparam logic [11:0] ADDR_DST_SIZE = 12'h00C;
  localparam logic [11:0] ADDR_H_STEP = 12'h010;
  localparam logic [11:0] ADDR_V_STEP = 12'h014;
  localparam logic [11:0] ADDR_H_START = 12'h018;
  localparam logic [11:0] ADDR_V_START = 12'h01C;
  localparam logic [11:0] ADDR_ERROR = 12'h024;

  localparam int LEFT = 0;
  localparam int RIGHT = 1;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  wire  [10:0] scan_out;

  logic        vin_valid = 1'b0;
  wire         vin_ready;
  logic        vin_sof = 1'b0;
  logic        vin_eol = 1'b0;
  logic [29:0] vin_left = '0;
  logic [29:0] vin_right = '0;

  wire         vout_valid;
  wire         vout_sof;
  wire         vout_eol;
  wire  [29:0] vout_left;
  wire  [29:0] vout_right;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  pawpaw_scl dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (11'd0),
    .scan_out     (scan_out),
    .vin_valid    (vin_valid),
    .vin_ready    (vin_ready),
    .vin_sof      (vin_sof),
    .vin_eol      (vin_eol),
    .vin_left_r   (vin_left[29:20]),
    .vin_left_g   (vin_left[19:10]),
    .vin_left_b   (vin_left[9:0]),
    .vin_right_r  (vin_right[29:20]),
    .vin_right_g  (vin_right[19:10]),
    .vin_right_b  (vin_right[9:0]),
    .vout_valid   (vout_valid),
    .vout_ready   (1'b1),
    .vout_sof     (vout_sof),
    .vout_eol     (vout_eol),
    .vout_left_r  (vout_left[29:20]),
    .vout_left_g  (vout_left[19:10]),
    .vout_left_b  (vout_left[9:0]),
    .vout_right_r (vout_right[29:20]),
    .vout_right_g (vout_right[19:10]),
    .vout_right_b (vout_right[9:0]),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // CLOCKS
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ERRORS
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) $display("LATENCY ERROR at clk cycle %0d: %s", cycle, message);
  endfunction

  // FRAMES IN OUTPUT ORDER
  typedef struct {
    int case_index;
    int src_width;
    int src_height;
    int dst_width;
    int dst_height;
    int h_step;
    int v_step;
    int h_start;
    int v_start;
  } frame_t;

  frame_t frames[$];
  string  case_names[$];
  int     htaps;
  int     tap_offset;

  // COLUMN ARITHMETIC
  // Local columns: the left pipe shifts by one when the half width is odd, the right pipe
  // keeps the 16 guard columns below its own pixels.
  function automatic int last_local_column(int side, frame_t frame);
    int half = frame.src_width / 2;
    return (side == LEFT) ? half + (half & 1) + 15 : half + 15;
  endfunction

  function automatic int local_column(int side, int column, frame_t frame);
    int half = frame.src_width / 2;
    return (side == LEFT) ? column + (half & 1) : column - half + 16;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Store word of a read address, or -1 outside the main and guard areas.
  function automatic int local_word(int side, int address, frame_t frame);
    int half = frame.src_width / 2;
    int main_words = (half + (half & 1)) / 2;
    if (address >= 488 && address < 504) return (side == LEFT) ? main_words + (address - 488) % 8 : (address - 488) % 8;
    if (address < 480) return (side == LEFT) ? address : address + 8;
    return -1;
  endfunction

  // Lowest and highest local word that output beat j of a pipe uses, from the taps
  // n - off .. n - off + HTAPS - 1 clamped to the source line.
  function automatic void window_words(input int side, input int beat, input frame_t frame,
                                       output int low_word, output int high_word, output bit outside);
    longint position;
    int     column;
    int     centre;
    int     low_local;
    int     high_local;
    int     last;

    column = (side == LEFT) ? beat : frame.dst_width / 2 + beat;
    position = longint'(frame.h_start) + longint'(column) * longint'(frame.h_step);
    centre = int'(position >>> 16);
    low_local = local_column(side, clamp(centre - tap_offset, 0, frame.src_width - 1), frame);
    high_local = local_column(side, clamp(centre - tap_offset + htaps - 1, 0, frame.src_width - 1), frame);
    last = last_local_column(side, frame);
    outside = (low_local < 0) || (high_local > last);
    low_word = clamp(low_local, 0, last) / 2;
    high_word = clamp(high_local, 0, last) / 2;
  endfunction

  function automatic int frame_of_line(int line);
    int first = 0;
    int found = -1;
    for (int f = 0; f < frames.size() && found < 0 && line >= 0; f++) begin
      if (line < first + frames[f].dst_height) found = f;
      first += frames[f].dst_height;
    end
    return found;
  endfunction

  // STORE READ MONITOR
  // A read is taken at the A_CLK edge after a negedge that shows A_REN and A_MEN high,
  // since every store input comes from flops on the rising edge.
  wire [3:0] read_enable [2];
  wire [8:0] read_address [2][4];

  assign read_enable[LEFT] = {
    dut.u_pipe_left.g_store[3].u_store.u_macro.A_REN & dut.u_pipe_left.g_store[3].u_store.u_macro.A_MEN,
    dut.u_pipe_left.g_store[2].u_store.u_macro.A_REN & dut.u_pipe_left.g_store[2].u_store.u_macro.A_MEN,
    dut.u_pipe_left.g_store[1].u_store.u_macro.A_REN & dut.u_pipe_left.g_store[1].u_store.u_macro.A_MEN,
    dut.u_pipe_left.g_store[0].u_store.u_macro.A_REN & dut.u_pipe_left.g_store[0].u_store.u_macro.A_MEN};
  assign read_enable[RIGHT] = {
    dut.u_pipe_right.g_store[3].u_store.u_macro.A_REN & dut.u_pipe_right.g_store[3].u_store.u_macro.A_MEN,
    dut.u_pipe_right.g_store[2].u_store.u_macro.A_REN & dut.u_pipe_right.g_store[2].u_store.u_macro.A_MEN,
    dut.u_pipe_right.g_store[1].u_store.u_macro.A_REN & dut.u_pipe_right.g_store[1].u_store.u_macro.A_MEN,
    dut.u_pipe_right.g_store[0].u_store.u_macro.A_REN & dut.u_pipe_right.g_store[0].u_store.u_macro.A_MEN};
  assign read_address[LEFT][0] = dut.u_pipe_left.g_store[0].u_store.u_macro.A_ADDR;
  assign read_address[LEFT][1] = dut.u_pipe_left.g_store[1].u_store.u_macro.A_ADDR;
  assign read_address[LEFT][2] = dut.u_pipe_left.g_store[2].u_store.u_macro.A_ADDR;
  assign read_address[LEFT][3] = dut.u_pipe_left.g_store[3].u_store.u_macro.A_ADDR;
  assign read_address[RIGHT][0] = dut.u_pipe_right.g_store[0].u_store.u_macro.A_ADDR;
  assign read_address[RIGHT][1] = dut.u_pipe_right.g_store[1].u_store.u_macro.A_ADDR;
  assign read_address[RIGHT][2] = dut.u_pipe_right.g_store[2].u_store.u_macro.A_ADDR;
  assign read_address[RIGHT][3] = dut.u_pipe_right.g_store[3].u_store.u_macro.A_ADDR;

  typedef struct {
    int edge_cycle;
    int line;
    int word;
  } read_t;

  read_t pending [2][$];
  bit    word_read [2][longint];
  int    lines_started = 0;

  // MATCHING STATISTICS
  int worst [2][$];
  int best [2][$];
  int matched [2][$];
  int unmatched_reads = 0;
  int unread_words = 0;
  int beats_seen = 0;

  always @(negedge clk) begin
    if (dut.line_go === 1'b1) lines_started++;

    for (int side = 0; side < 2; side++) begin
      if (read_enable[side] != 4'b0000) begin
        automatic int line = lines_started - 1;
        automatic int f = frame_of_line(line);
        automatic int word = -1;
        if (read_enable[side] != 4'b1111) fail($sformatf("pipe %0d reads only stores %b", side, read_enable[side]));
        if (f < 0) begin
          fail($sformatf("pipe %0d reads before any line starts", side));
        end else begin
          for (int s = 0; s < 4; s++) begin
            if (read_enable[side][s]) begin
              automatic int this_word = local_word(side, int'(read_address[side][s]), frames[f]);
              if (this_word < 0) fail($sformatf("pipe %0d store %0d reads address %0d", side, s, read_address[side][s]));
              if (word >= 0 && this_word != word) fail($sformatf("pipe %0d stores read words %0d and %0d", side, word, this_word));
              word = this_word;
            end
          end
          pending[side].push_back('{edge_cycle: cycle + 1, line: line, word: word});
          word_read[side][longint'(line) * 1024 + word] = 1'b1;
        end
      end
    end
  end

  // OUTPUT BEAT MONITOR
  // vout_ready is held high, so every beat on the port is a new one and transfers at
  // the next edge. The beat's cycle is the edge that loaded the port register.
  int output_line = 0;
  int output_beat = 0;

  always @(negedge clk) begin
    if (vout_valid === 1'b1) begin
      automatic int f = frame_of_line(output_line);
      beats_seen++;
      if (f < 0) begin
        fail("output beat beyond the frames sent");
      end else begin
        if (vout_sof !== ((output_beat == 0) && (frame_of_line(output_line - 1) != f)))
          fail($sformatf("vout_sof %b at line %0d beat %0d", vout_sof, output_line, output_beat));
        if (vout_eol !== (output_beat == frames[f].dst_width / 2 - 1))
          fail($sformatf("vout_eol %b at line %0d beat %0d", vout_eol, output_line, output_beat));
        for (int side = 0; side < 2; side++) begin
          automatic int low_word;
          automatic int high_word;
          automatic bit outside;
          window_words(side, output_beat, frames[f], low_word, high_word, outside);
          for (int w = low_word; w <= high_word; w++) begin
            if (!word_read[side].exists(longint'(output_line) * 1024 + w)) unread_words++;
          end
          for (int i = 0; i < pending[side].size(); i++) begin
            automatic read_t r = pending[side][i];
            if (r.line == output_line && r.word >= low_word && r.word <= high_word && r.edge_cycle < cycle) begin
              automatic int latency = cycle - r.edge_cycle;
              automatic int c = frames[f].case_index;
              matched[side][c]++;
              if (latency > worst[side][c]) worst[side][c] = latency;
              if (latency < best[side][c]) best[side][c] = latency;
              pending[side].delete(i);
              i--;
            end
          end
        end
      end

      if (vout_eol === 1'b1) begin
        for (int side = 0; side < 2; side++) begin
          for (int i = 0; i < pending[side].size(); i++) begin
            if (pending[side][i].line <= output_line) begin
              unmatched_reads++;
              fail($sformatf("pipe %0d word %0d read at cycle %0d in line %0d is used by no output",
                             side, pending[side][i].word, pending[side][i].edge_cycle, pending[side][i].line));
              pending[side].delete(i);
              i--;
            end
          end
        end
        output_line++;
        output_beat = 0;
      end else begin
        output_beat++;
      end
    end
  end

  // APB MASTER
  // Inputs change at the falling edge, and a high pready seen there completes the access
  // at the next rising edge.
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
      @(negedge pclk);
      waited++;
    end
    read_data = apb_prdata;
    if (apb_pready !== 1'b1) fail($sformatf("APB access to 0x%03h timed out", address));
    else if (apb_pslverr !== 1'b0) fail($sformatf("APB access to 0x%03h returned an error", address));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  // VIDEO SOURCE
  task automatic send_frame(frame_t frame);
    int half = frame.src_width / 2;
    @(negedge clk);
    for (int row = 0; row < frame.src_height; row++) begin
      for (int i = 0; i < half; i++) begin
        vin_valid = 1'b1;
        vin_sof = (row == 0) && (i == 0);
        vin_eol = (i == half - 1);
        vin_left = 30'($urandom);
        vin_right = 30'($urandom);
        while (vin_ready !== 1'b1) @(negedge clk);
        @(negedge clk);
      end
    end
    vin_valid = 1'b0;
    vin_sof = 1'b0;
    vin_eol = 1'b0;
  endtask

  // CASES
  int total_lines = 0;

  task automatic run_case(string name, int src_width, int src_height, int dst_width, int dst_height,
                          int h_step, int h_start, int frame_count);
    frame_t frame;
    int waited = 0;
    int first_line = total_lines;
    logic [31:0] error_flags;

    case_names.push_back(name);
    for (int side = 0; side < 2; side++) begin
      worst[side].push_back(0);
      best[side].push_back(1000);
      matched[side].push_back(0);
    end

    frame.case_index = case_names.size() - 1;
    frame.src_width = src_width;
    frame.src_height = src_height;
    frame.dst_width = dst_width;
    frame.dst_height = dst_height;
    frame.h_step = h_step;
    frame.v_step = (src_height * 65536 + dst_height / 2) / dst_height;
    frame.h_start = h_start;
    frame.v_start = 0;

    for (int side = 0; side < 2; side++) begin
      for (int beat = 0; beat < dst_width / 2; beat++) begin
        int low_word;
        int high_word;
        bit outside;
        window_words(side, beat, frame, low_word, high_word, outside);
        if (outside) begin
          $display("LATENCY ERROR case %s fails the seam check at beat %0d", name, beat);
          $display("LATENCY FAIL");
          $fatal(1);
        end
      end
    end

    apb_write(ADDR_SRC_SIZE, {4'd0, 12'(src_height), 5'd0, 11'(src_width)});
    apb_write(ADDR_DST_SIZE, {4'd0, 12'(dst_height), 5'd0, 11'(dst_width)});
    apb_write(ADDR_H_STEP, 32'(frame.h_step));
    apb_write(ADDR_V_STEP, 32'(frame.v_step));
    apb_write(ADDR_H_START, 32'(frame.h_start));
    apb_write(ADDR_V_START, 32'(frame.v_start));
    apb_write(ADDR_CTRL, 32'h1);

    for (int n = 0; n < frame_count; n++) begin
      frames.push_back(frame);
      total_lines += dst_height;
      send_frame(frame);
    end

    while (output_line < total_lines && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (output_line < total_lines) fail($sformatf("case %s gave %0d of %0d lines", name, output_line - first_line, total_lines - first_line));

    // A dropped beat or a seam fault would leave the frames unlike the ones assumed here.
    apb_access(1'b0, ADDR_ERROR, 32'd0, error_flags);
    if (error_flags != 32'd0) fail($sformatf("case %s: ERROR reads 0x%08h", name, error_flags));
    apb_write(ADDR_ERROR, error_flags);

    $display("case %-14s %4dx%-4d -> %4dx%-4d step 0x%05h start 0x%04h  left %0d..%0d (%0d reads)  right %0d..%0d (%0d reads)",
             name, src_width, src_height, dst_width, dst_height, frame.h_step, frame.h_start,
             best[LEFT][frame.case_index], worst[LEFT][frame.case_index], matched[LEFT][frame.case_index],
             best[RIGHT][frame.case_index], worst[RIGHT][frame.case_index], matched[RIGHT][frame.case_index]);
  endtask

  function automatic int ratio_step(int src_width, int dst_width);
    return (src_width * 65536 + dst_width / 2) / dst_width;
  endfunction

  // MAIN
  initial begin
    int bound = 12;
    int overall = 0;
    int pipe_worst [2] = '{0, 0};
    int pairs = 0;

    void'($value$plusargs("bound=%d", bound));
    htaps = $bits(dut.u_pipe_left.cw_data) / 8;
    tap_offset = (htaps == 4) ? 1 : 2;
    $display("HTAPS %0d, bound %0d cycles", htaps, bound);

    // RESET
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(negedge clk);

    run_case("up_2_3", 128, 8, 192, 12, ratio_step(128, 192), 0, 2);
    run_case("up_2_3_phase", 160, 6, 240, 9, ratio_step(160, 240), 16'hB000, 1);
    run_case("step_0p9", 216, 9, 240, 10, ratio_step(216, 240), 0, 2);
    run_case("full_0p9", 1728, 6, 1920, 6, ratio_step(1728, 1920), 16'h7000, 1);
    run_case("full_step1", 1920, 5, 1920, 6, 32'h10000, 0, 1);
    run_case("down_6_odd", 384, 8, 64, 4, 32'h60000, 0, 2);
    run_case("down_6_phase", 384, 6, 64, 4, 32'h60000, 16'hC000, 1);
    run_case("down_8", 512, 8, 64, 4, 32'h80000, 0, 2);
    run_case("down_8_phase", 512, 6, 64, 3, 32'h80000, 16'h8000, 1);
    run_case("odd_half_up", 134, 6, 200, 9, ratio_step(134, 200), 0, 2);
    run_case("odd_half_down", 198, 8, 128, 5, ratio_step(198, 128), 16'h4000, 2);
    run_case("odd_half_3", 390, 6, 128, 4, ratio_step(390, 128), 0, 1);
    run_case("up_8", 64, 4, 512, 8, 32'h02000, 0, 1);

    // VERDICT
    for (int side = 0; side < 2; side++) unmatched_reads += pending[side].size();
    if (unmatched_reads != 0) fail($sformatf("%0d store reads are used by no output", unmatched_reads));

    for (int side = 0; side < 2; side++) begin
      foreach (case_names[c]) begin
        pairs += matched[side][c];
        if (matched[side][c] == 0) fail($sformatf("case %s: pipe %0d has no read matched to an output", case_names[c], side));
        if (worst[side][c] > pipe_worst[side]) pipe_worst[side] = worst[side][c];
        if (worst[side][c] > overall) overall = worst[side][c];
      end
    end

    $display("read and output pairs %0d, reads used by no output %0d, window words never read %0d, beats %0d",
             pairs, unmatched_reads, unread_words, beats_seen);
    $display("left pipe worst %0d, right pipe worst %0d", pipe_worst[LEFT], pipe_worst[RIGHT]);
    $display("latency worst %0d cycles", overall);

    if (pairs == 0) fail("no store read was matched to an output beat");
    if (unread_words != 0) fail($sformatf("%0d window words of output beats were never read", unread_words));
    if (overall > bound) fail($sformatf("worst latency %0d cycles is over the bound of %0d", overall, bound));

    if (error_count == 0) begin
      $display("LATENCY PASS");
      $finish;
    end else begin
      $display("LATENCY FAIL");
      $fatal(1);
    end
  end

endmodule
