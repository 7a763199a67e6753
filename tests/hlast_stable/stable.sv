// The sequencer holds a pipe's h_last while the pipe's horizontal accumulator is busy.
//
// check-emit-select proves pipe mutant 13 equivalent given that the accumulator's h_last input
// (the pipe's port register h_last_q) holds while the accumulator is busy (prime_step nonzero,
// primed or line_active). This harness proves that condition at the top: scl_seam with one pipe
// observed, its port registers, vertical and horizontal accumulators wired as scl_pipe wires
// them, and every signal of the other pipe free (line_ready and rd_idle in any cycle), so the
// proof holds whatever the other pipe does. SIDE 0 observes the left pipe, SIDE 1 the right.
// The coefficient grant and the write side's line count are free inputs of the observed pipe.

module hlast_stable_invariant #(
  parameter SIDE = 0
) (
  input wire        clk,
  input wire        rst_n,
  input wire        hold_in,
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
  input wire        other_line_ready,
  input wire        other_rd_idle,
  input wire        v_grant_free,
  input wire [15:0] line_count,
  input wire [31:0] coef_data
);

  // SEQUENCER
  wire        frame_start;
  wire        line_go;
  wire [26:0] h_start_left;
  wire [10:0] h_last_left;
  wire [26:0] h_start_right;
  wire [10:0] h_last_right;
  wire [19:0] h_step;
  wire [9:0]  out_count;
  wire [19:0] v_step;
  wire [15:0] v_start;
  wire [11:0] src_height;
  wire [11:0] dst_height;
  wire        line_ready;
  wire        rd_idle;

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
    .line_ready_left    (SIDE == 0 ? line_ready : other_line_ready),
    .line_ready_right   (SIDE == 0 ? other_line_ready : line_ready),
    .rd_idle_left       (SIDE == 0 ? rd_idle : other_rd_idle),
    .rd_idle_right      (SIDE == 0 ? other_rd_idle : rd_idle),
    .frame_start        (frame_start),
    .line_go            (line_go),
    .h_start_left       (h_start_left),
    .h_last_left        (h_last_left),
    .h_start_right      (h_start_right),
    .h_last_right       (h_last_right),
    .h_step             (h_step),
    .out_count          (out_count),
    .v_step             (v_step),
    .v_start            (v_start),
    .src_height         (src_height),
    .dst_height         (dst_height)
  );

  // PORT REGISTERS OF THE OBSERVED PIPE (scl_pipe, PORT REGISTERS)
  reg        frame_start_q;
  reg        line_go_q;
  reg        hold;
  reg [26:0] h_start_q;
  reg [10:0] h_last_q;
  reg [26:0] p_start_q;
  reg [10:0] p_last_q;
  reg [19:0] h_step_q;
  reg [9:0]  out_count_q;
  reg [19:0] v_step_q;
  reg [15:0] v_start_q;
  reg [11:0] src_height_q;
  reg [11:0] dst_height_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
      line_go_q <= 1'b0;
      hold <= 1'b0;
    end else begin
      frame_start_q <= frame_start;
      line_go_q <= line_go;
      hold <= hold_in;
    end
  end

  always @(posedge clk) begin
    h_start_q <= SIDE == 0 ? h_start_left : h_start_right;
    h_last_q <= SIDE == 0 ? h_last_left : h_last_right;
    p_start_q <= SIDE == 0 ? h_start_right : h_start_left;
    p_last_q <= SIDE == 0 ? h_last_right : h_last_left;
    h_step_q <= h_step;
    out_count_q <= out_count;
    v_step_q <= v_step;
    v_start_q <= v_start;
    src_height_q <= src_height;
    dst_height_q <= dst_height;
  end

  // ACCUMULATORS OF THE OBSERVED PIPE
  wire       prime, go, first_line, primed, line_active, line_done, drained, line_start, v_request;
  wire [1:0] prime_step;

  scl_vacc u_vacc (
    .clk (clk), .rst_n (rst_n), .frame_start (frame_start_q), .v_step (v_step_q),
    .v_start (v_start_q), .src_height (src_height_q), .dst_height (dst_height_q),
    .line_go (line_go_q), .line_ready (line_ready), .rd_idle (rd_idle), .st_starve (),
    .prime (prime), .go (go), .first_line (first_line), .primed (primed),
    .line_done (line_done), .line_start (line_start), .drained (drained),
    .v_request (v_request), .v_phase (), .v_grant (v_grant_free & v_request),
    .coef_data (coef_data), .line_count (line_count), .release_current (),
    .release_next (), .store_area (), .fold_coef ()
  );

  scl_hacc u_hacc (
    .clk (clk), .rst_n (rst_n), .hold (hold),
    .h_start (h_start_q), .h_last (h_last_q), .p_start (p_start_q), .p_last (p_last_q),
    .h_step (h_step_q), .out_count (out_count_q),
    .prime (prime), .go (go), .first_line (first_line), .primed (primed),
    .line_active (line_active), .line_done (line_done), .drained (drained),
    .datapath_enable (), .h_read (), .h_phase (),
    .rd_valid (), .rd_word (), .emit (), .emit_select (), .emit_sof (), .emit_eol (),
    .line_start (line_start), .prime_step (prime_step)
  );

  // RESET IN THE FIRST CYCLE, THEN FREE
  reg first_cycle = 1'b1;
  reg [10:0] h_last_before;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
    h_last_before <= h_last_q;
  end

  wire busy = (prime_step != 2'd0) | primed | line_active;

  always @(*) begin
    if (first_cycle)
      assume (!rst_n);
    else if (busy)
      assert (h_last_q == h_last_before);
  end

  // REACH: a busy accumulator is reachable, so the claim is not empty.
  always @(*) begin
    if (!first_cycle) begin
      cover (line_active);
    end
  end

endmodule
