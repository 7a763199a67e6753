module seam_go_invariant (
  input wire        clk,
  input wire        rst_n,
  input wire        pending_valid,
  input wire [9:0]  pending_src_half,
  input wire [11:0] pending_src_height,
  input wire [9:0]  pending_dst_half,
  input wire [11:0] pending_dst_height,
  input wire [19:0] pending_h_step,
  input wire [19:0] pending_v_step,
  input wire [15:0] pending_h_start,
  input wire [15:0] pending_v_start,
  input wire        swap_armed,
  input wire        coef_busy,
  input wire        line_ready_left,
  input wire        line_ready_right,
  input wire        rd_idle_left,
  input wire        rd_idle_right
);

  localparam [2:0] LINES = 3'd6;

  wire [2:0] state;
  wire       lines_done;
  wire       both_ready;

  // state, lines_done and both_ready are exposed as ports before this module is read
  scl_seam u_seam (
    .clk                (clk),
    .rst_n              (rst_n),
    .pending_valid      (pending_valid),
    .pending_src_half   (pending_src_half),
    .pending_src_height (pending_src_height),
    .pending_dst_half   (pending_dst_half),
    .pending_dst_height (pending_dst_height),
    .pending_h_step     (pending_h_step),
    .pending_v_step     (pending_v_step),
    .pending_h_start    (pending_h_start),
    .pending_v_start    (pending_v_start),
    .pending_load       (),
    .swap_armed         (swap_armed),
    .coef_busy          (coef_busy),
    .swap_done          (),
    .coef_set           (),
    .seam_error         (),
    .read_active        (),
    .line_ready_left    (line_ready_left),
    .line_ready_right   (line_ready_right),
    .rd_idle_left       (rd_idle_left),
    .rd_idle_right      (rd_idle_right),
    .frame_start        (),
    .line_go            (),
    .h_start_left       (),
    .h_last_left        (),
    .h_start_right      (),
    .h_last_right       (),
    .h_step             (),
    .out_count          (),
    .v_step             (),
    .v_start            (),
    .src_height         (),
    .dst_height         (),
    .state              (state),
    .lines_done         (lines_done),
    .both_ready         (both_ready)
  );

  // RESET IN THE FIRST CYCLE, THEN FREE
  reg first_cycle = 1'b1;

  always @(posedge clk)
    first_cycle <= 1'b0;

  // The term ~lines_done of go is 1 whenever the rest of go is 1.
  always @(*) begin
    if (first_cycle)
      assume (!rst_n);
    assert (!((state == LINES) && lines_done && both_ready));
  end

endmodule
