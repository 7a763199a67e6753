// Register file in the clk domain, served over the APB crossing.

module scl_regs #(
  parameter HTAPS = 4
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,

  // APB CROSSING
  input  wire                 request,         // pclk domain, four-phase
  input  wire [9:0]           held_address,    // word address, stable while request is high
  input  wire [31:0]          held_wdata,
  input  wire                 held_write,
  output reg                  acknowledge,
  output reg  [31:0]          read_data,       // stable while acknowledge is high
  output reg                  read_error,
  output reg                  running,         // low while the clk domain is in reset

  // WRITE SIDE
  input  wire                 take_sof,
  input  wire [3:0]           input_error,
  input  wire                 write_active,
  input  wire                 input_idle,
  output reg                  enable,
  output wire [9:0]           src_half,
  output reg  [11:0]          src_height,
  output reg                  pending_valid,

  // PENDING FRAME SET
  output reg  [9:0]           pending_src_half,
  output reg  [11:0]          pending_src_height,
  output reg  [9:0]           pending_dst_half,
  output reg  [11:0]          pending_dst_height,
  output reg  [19:0]          pending_h_step,
  output reg  [19:0]          pending_v_step,
  output reg  [15:0]          pending_h_start,
  output reg  [15:0]          pending_v_start,

  // READ SIDE
  input  wire                 pending_load,
  input  wire                 swap_done,
  input  wire                 seam_error,
  input  wire                 read_active,
  input  wire                 coef_set,
  output reg                  swap_armed,
  output wire                 coef_busy,

  // COEFFICIENT WRITES TO BOTH PIPES
  output reg                  cw_valid,
  output reg  [6:0]           cw_addr,
  output reg  [8*HTAPS-1:0]   cw_data,
  input  wire                 cw_done_left,
  input  wire                 cw_done_right,

  // PIPE STATUS
  input  wire                 st_starve_left,
  input  wire                 st_starve_right
);

  localparam [9:0] ID = 10'd0;
  localparam [9:0] CTRL = 10'd1;
  localparam [9:0] SRC_SIZE = 10'd2;
  localparam [9:0] DST_SIZE = 10'd3;
  localparam [9:0] H_STEP = 10'd4;
  localparam [9:0] V_STEP = 10'd5;
  localparam [9:0] H_START = 10'd6;
  localparam [9:0] V_START = 10'd7;
  localparam [9:0] STATUS = 10'd8;
  localparam [9:0] ERROR = 10'd9;
  localparam [9:0] COEF_HIGH = 10'd10;
  localparam [31:0] ID_VALUE = 32'h5053_4341;

  // REQUEST SYNCHRONIZER
  // The synchronizer has no reset so that it follows the request through a reset of this
  // domain, and a request still high from before the reset is never seen as a new one.
  wire request_sync;

  scl_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // REQUEST CAPTURE
  reg        seen_low;                 // request seen low since reset
  reg        capture_pending;
  reg  [9:0] address;
  reg  [31:0] wdata;
  reg        write;

  wire start = request_sync & seen_low & ~acknowledge & ~capture_pending;

  always @(posedge clk) begin
    if (start) begin
      address <= held_address;
      wdata <= held_wdata;
      write <= held_write;
    end
  end

  // DECODE
  wire in_window = (address[9:7] == 3'b010);
  wire in_block = (address[9:4] == 6'd0) & (address[3:0] <= COEF_HIGH[3:0]);
  wire coef_write = in_window & write;
  wire execute = capture_pending & ~(coef_write & cw_valid);
  wire write_strobe = execute & write;
  wire error_write = write_strobe & (address == ERROR);
  wire ctrl_write = write_strobe & (address == CTRL);

  // HANDSHAKE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_low <= 1'b0;
      capture_pending <= 1'b0;
      acknowledge <= 1'b0;
      running <= 1'b0;
    end else begin
      running <= 1'b1;
      if (~request_sync)
        seen_low <= 1'b1;
      // A capture whose request falls before it executes was abandoned by presetn. It is
      // dropped, so that the first request after the reset is captured and answered itself.
      if (start)
        capture_pending <= 1'b1;
      else if (execute | ~request_sync)
        capture_pending <= 1'b0;
      if (execute)
        acknowledge <= 1'b1;
      else if (~request_sync)
        acknowledge <= 1'b0;
    end
  end

  // GATED REGISTER FILE
  // The gate also opens during reset. A simulator that starts with reset already low sees
  // no reset edge, and the clock edges then load the reset values.
  wire register_clock;
  wire register_enable = write_strobe | ~rst_n;

  scl_clk_gate u_clk_gate (
    .clk     (clk),
    .enable  (register_enable),
    .scan_en (scan_en),
    .gclk    (register_clock)
  );

  reg [10:0] src_width;
  reg [10:0] dst_width;
  reg [11:0] dst_height;
  reg [19:0] h_step;
  reg [19:0] v_step;
  reg [15:0] h_start;
  reg [15:0] v_start;

  always @(posedge register_clock or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      src_width <= 11'd1920;
      src_height <= 12'd1200;
      dst_width <= 11'd1920;
      dst_height <= 12'd1200;
      h_step <= 20'h10000;
      v_step <= 20'h10000;
      h_start <= 16'd0;
      v_start <= 16'd0;
    end else begin
      if (address == CTRL)
        enable <= wdata[0];
      if (address == SRC_SIZE) begin
        src_width <= wdata[10:0];
        src_height <= wdata[27:16];
      end
      if (address == DST_SIZE) begin
        dst_width <= wdata[10:0];
        dst_height <= wdata[27:16];
      end
      if (address == H_STEP)
        h_step <= wdata[19:0];
      if (address == V_STEP)
        v_step <= wdata[19:0];
      if (address == H_START)
        h_start <= wdata[15:0];
      if (address == V_START)
        v_start <= wdata[15:0];
    end
  end

  // COEFFICIENT WORD
  wire [31:0] coef_high_read;

  generate
    if (HTAPS > 4) begin : wide_taps
      reg [8*HTAPS-33:0] coef_high;

      always @(posedge register_clock or negedge rst_n) begin
        if (!rst_n)
          coef_high <= {(8*HTAPS-32){1'b0}};
        else if (address == COEF_HIGH)
          coef_high <= wdata[8*HTAPS-33:0];
      end

      always @(posedge register_clock) begin
        if (in_window)
          cw_data <= {address[6] ? {(8*HTAPS-32){1'b0}} : coef_high, wdata};
      end

      assign coef_high_read = {{(64-8*HTAPS){1'b0}}, coef_high};
    end else begin : narrow_taps
      always @(posedge register_clock) begin
        if (in_window)
          cw_data <= wdata;
      end

      assign coef_high_read = 32'd0;
    end
  endgenerate

  always @(posedge register_clock) begin
    if (in_window)
      cw_addr <= address[6:0];
  end

  // COEFFICIENT BUFFER
  reg done_left;
  reg done_right;
  reg seen_left;
  reg seen_right;

  wire left_written = seen_left | done_left;
  wire right_written = seen_right | done_right;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_left <= 1'b0;
      done_right <= 1'b0;
      seen_left <= 1'b0;
      seen_right <= 1'b0;
      cw_valid <= 1'b0;
    end else begin
      done_left <= cw_done_left;
      done_right <= cw_done_right;
      if (cw_valid & left_written & right_written) begin
        cw_valid <= 1'b0;
        seen_left <= 1'b0;
        seen_right <= 1'b0;
      end else begin
        if (write_strobe & in_window)
          cw_valid <= 1'b1;
        if (cw_valid & done_left)
          seen_left <= 1'b1;
        if (cw_valid & done_right)
          seen_right <= 1'b1;
      end
    end
  end

  assign coef_busy = cw_valid;
  assign src_half = src_width[10:1];

  // PENDING FRAME SET
  always @(posedge clk) begin
    if (take_sof) begin
      pending_src_half <= src_width[10:1];
      pending_src_height <= src_height;
      pending_dst_half <= dst_width[10:1];
      pending_dst_height <= dst_height;
      pending_h_step <= h_step;
      pending_v_step <= v_step;
      pending_h_start <= h_start;
      pending_v_start <= v_start;
    end
  end

  // CONTROL, ERRORS, STATUS
  reg [4:0] error;
  reg       starve_left;
  reg       starve_right;
  reg       starve_live;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      swap_armed <= 1'b0;
      error <= 5'd0;
      starve_left <= 1'b0;
      starve_right <= 1'b0;
      starve_live <= 1'b0;
    end else begin
      if (take_sof)
        pending_valid <= 1'b1;
      else if (pending_load)
        pending_valid <= 1'b0;
      if (ctrl_write & wdata[1])
        swap_armed <= 1'b1;
      else if (swap_done)
        swap_armed <= 1'b0;
      error <= (error & ~(error_write ? wdata[4:0] : 5'd0)) | {seam_error, input_error};
      starve_left <= st_starve_left;
      starve_right <= st_starve_right;
      starve_live <= (starve_left | starve_right) & input_idle;
    end
  end

  // READ MUX
  reg [31:0] read_value;

  always @(*) begin
    case (address)
      ID:        read_value = ID_VALUE;
      CTRL:      read_value = {30'd0, swap_armed, enable};
      SRC_SIZE:  read_value = {4'd0, src_height, 5'd0, src_width};
      DST_SIZE:  read_value = {4'd0, dst_height, 5'd0, dst_width};
      H_STEP:    read_value = {12'd0, h_step};
      V_STEP:    read_value = {12'd0, v_step};
      H_START:   read_value = {16'd0, h_start};
      V_START:   read_value = {16'd0, v_start};
      STATUS:    read_value = {23'd0, starve_live, 2'd0, swap_armed, cw_valid, pending_valid,
                               read_active, write_active, coef_set};
      ERROR:     read_value = {27'd0, error};
      COEF_HIGH: read_value = coef_high_read;
      default:   read_value = 32'd0;
    endcase
  end

  // RESPONSE
  // Held for the pclk side while acknowledge is high, so it has no reset.
  always @(posedge clk) begin
    if (execute) begin
      read_data <= read_value;
      read_error <= ~(in_block | in_window);
    end
  end

endmodule
