// Lock step of the two pipes' coefficient reads.
//
// Both pipes' accumulators and coefficient stores, wired as scl_pipe wires them, with the
// top's signals as the pipes' port registers hold them: the shared ones on one net, and the
// left pipe's own settings (h_start, h_last) on the right pipe's partner ports and the other
// way round, as pawpaw_scl connects them. The write side's line counts, which differ between
// the pipes, are free inputs of each, as are the stores' read data (macro_box.v). Every other
// input is free in every cycle, so the proof holds for any settings and any sequence of them.
//
// Claim: after reset, both pipes raise h_read and v_request in the same cycles. The other
// assertions are the invariant that makes the claim inductive: the accumulators' control
// registers are equal, and each pipe's own lookahead equals the other's partner lookahead
// from the first prime on (the lookahead registers have no reset).
//
// Each pipe registers every top signal at its ports (scl_pipe, PORT REGISTERS) from the same
// nets, with the same reset, so the two copies of each register hold the same value from the
// first clock edge on; a prime needs a frame start from the sequencer, which comes many cycles
// after reset, so here one net stands for both copies.

module lockstep_invariant (
  input wire        clk,
  input wire        rst_n,
  input wire        test_mode,
  input wire        hold,
  input wire        frame_start,
  input wire        line_go,
  input wire [26:0] h_start_left,
  input wire [10:0] h_last_left,
  input wire [26:0] h_start_right,
  input wire [10:0] h_last_right,
  input wire [19:0] h_step,
  input wire [9:0]  out_count,
  input wire [19:0] v_step,
  input wire [15:0] v_start,
  input wire [11:0] src_height,
  input wire [11:0] dst_height,
  input wire [15:0] line_count_left,
  input wire [15:0] line_count_right,
  input wire        coef_set,
  input wire        cw_valid,
  input wire [6:0]  cw_addr,
  input wire [31:0] cw_data
);

  // LEFT PIPE
  wire        prime_l, go_l, first_line_l, primed_l, line_active_l, line_done_l, drained_l;
  wire        line_start_l, h_read_l, v_request_l, v_grant_l;
  wire [5:0]  h_phase_l, v_phase_l;
  wire [31:0] coef_data_l;
  wire [29:0] lead_pos_l, lead_partner_pos_l;
  wire [9:0]  next_whi_l, next_partner_whi_l, cur_whi_l, cur_partner_whi_l, left_l;
  wire [2:0]  next_count_l, next_partner_count_l, remain_l;
  wire [1:0]  prime_step_l;
  wire        pending_l, first_x_l, advance_l;
  wire [3:0]  drain_l;
  wire [2:0]  state_l;
  wire [11:0] lines_left_l;

  scl_hacc u_hacc_l (
    .clk (clk), .rst_n (rst_n), .hold (hold),
    .h_start (h_start_left), .h_last (h_last_left), .p_start (h_start_right), .p_last (h_last_right),
    .h_step (h_step), .out_count (out_count),
    .prime (prime_l), .go (go_l), .first_line (first_line_l), .primed (primed_l),
    .line_active (line_active_l), .line_done (line_done_l), .drained (drained_l),
    .datapath_enable (), .h_read (h_read_l), .h_phase (h_phase_l),
    .rd_valid (), .rd_word (), .emit (), .emit_select (), .emit_sof (), .emit_eol (),
    .line_start (line_start_l),
    .lead_pos (lead_pos_l), .lead_partner_pos (lead_partner_pos_l),
    .next_whi (next_whi_l), .next_count (next_count_l),
    .next_partner_whi (next_partner_whi_l), .next_partner_count (next_partner_count_l),
    .cur_whi (cur_whi_l), .cur_partner_whi (cur_partner_whi_l),
    .remain (remain_l), .prime_step (prime_step_l), .pending (pending_l), .left (left_l),
    .first_x (first_x_l), .drain (drain_l), .advance (advance_l)
  );

  scl_vacc u_vacc_l (
    .clk (clk), .rst_n (rst_n), .frame_start (frame_start), .v_step (v_step), .v_start (v_start),
    .src_height (src_height), .dst_height (dst_height), .line_go (line_go),
    .line_ready (), .rd_idle (), .st_starve (),
    .prime (prime_l), .go (go_l), .first_line (first_line_l), .primed (primed_l),
    .line_done (line_done_l), .line_start (line_start_l), .drained (drained_l),
    .v_request (v_request_l), .v_phase (v_phase_l), .v_grant (v_grant_l), .coef_data (coef_data_l),
    .line_count (line_count_left), .release_current (), .release_next (), .store_area (),
    .fold_coef (), .state (state_l), .lines_left (lines_left_l)
  );

  scl_coef u_coef_l (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .hold (hold), .coef_set (coef_set),
    .h_read (h_read_l), .h_phase (h_phase_l), .v_request (v_request_l), .v_phase (v_phase_l),
    .v_grant (v_grant_l), .cw_valid (cw_valid), .cw_addr (cw_addr), .cw_data (cw_data),
    .cw_done (), .read_data (coef_data_l)
  );

  // RIGHT PIPE
  wire        prime_r, go_r, first_line_r, primed_r, line_active_r, line_done_r, drained_r;
  wire        line_start_r, h_read_r, v_request_r, v_grant_r;
  wire [5:0]  h_phase_r, v_phase_r;
  wire [31:0] coef_data_r;
  wire [29:0] lead_pos_r, lead_partner_pos_r;
  wire [9:0]  next_whi_r, next_partner_whi_r, cur_whi_r, cur_partner_whi_r, left_r;
  wire [2:0]  next_count_r, next_partner_count_r, remain_r;
  wire [1:0]  prime_step_r;
  wire        pending_r, first_x_r, advance_r;
  wire [3:0]  drain_r;
  wire [2:0]  state_r;
  wire [11:0] lines_left_r;

  scl_hacc u_hacc_r (
    .clk (clk), .rst_n (rst_n), .hold (hold),
    .h_start (h_start_right), .h_last (h_last_right), .p_start (h_start_left), .p_last (h_last_left),
    .h_step (h_step), .out_count (out_count),
    .prime (prime_r), .go (go_r), .first_line (first_line_r), .primed (primed_r),
    .line_active (line_active_r), .line_done (line_done_r), .drained (drained_r),
    .datapath_enable (), .h_read (h_read_r), .h_phase (h_phase_r),
    .rd_valid (), .rd_word (), .emit (), .emit_select (), .emit_sof (), .emit_eol (),
    .line_start (line_start_r),
    .lead_pos (lead_pos_r), .lead_partner_pos (lead_partner_pos_r),
    .next_whi (next_whi_r), .next_count (next_count_r),
    .next_partner_whi (next_partner_whi_r), .next_partner_count (next_partner_count_r),
    .cur_whi (cur_whi_r), .cur_partner_whi (cur_partner_whi_r),
    .remain (remain_r), .prime_step (prime_step_r), .pending (pending_r), .left (left_r),
    .first_x (first_x_r), .drain (drain_r), .advance (advance_r)
  );

  scl_vacc u_vacc_r (
    .clk (clk), .rst_n (rst_n), .frame_start (frame_start), .v_step (v_step), .v_start (v_start),
    .src_height (src_height), .dst_height (dst_height), .line_go (line_go),
    .line_ready (), .rd_idle (), .st_starve (),
    .prime (prime_r), .go (go_r), .first_line (first_line_r), .primed (primed_r),
    .line_done (line_done_r), .line_start (line_start_r), .drained (drained_r),
    .v_request (v_request_r), .v_phase (v_phase_r), .v_grant (v_grant_r), .coef_data (coef_data_r),
    .line_count (line_count_right), .release_current (), .release_next (), .store_area (),
    .fold_coef (), .state (state_r), .lines_left (lines_left_r)
  );

  scl_coef u_coef_r (
    .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .hold (hold), .coef_set (coef_set),
    .h_read (h_read_r), .h_phase (h_phase_r), .v_request (v_request_r), .v_phase (v_phase_r),
    .v_grant (v_grant_r), .cw_valid (cw_valid), .cw_addr (cw_addr), .cw_data (cw_data),
    .cw_done (), .read_data (coef_data_r)
  );

  // SYNCHRONISATION OF THE LOOKAHEAD
  // The lookahead registers have no reset. A prime loads both pipes' lead positions from the
  // same settings, and the next two advances carry them into next_* and cur_*.
  reg synced_lead;
  reg synced_next;
  reg synced_cur;
  reg out_of_reset;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced_lead <= 1'b0;
      synced_next <= 1'b0;
      synced_cur <= 1'b0;
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
      if (prime_l)
        synced_lead <= 1'b1;
      if (advance_l & synced_lead)
        synced_next <= 1'b1;
      if (advance_l & synced_next)
        synced_cur <= 1'b1;
    end
  end

  initial assume (!rst_n);

  // REACH
  // The cover task shows that the claim is not empty: a line runs and both kinds of read occur.
  always @* begin
    if (rst_n & out_of_reset) begin
      cover (v_grant_l);
      cover (h_read_l);
      cover (h_read_l && line_done_l);
    end
  end

  always @* begin
    if (rst_n & out_of_reset) begin
      // CLAIM
      assert (h_read_l == h_read_r);
      assert (v_request_l == v_request_r);

      // INVARIANT: control registers
      assert (state_l == state_r);
      assert (lines_left_l == lines_left_r);
      assert (first_line_l == first_line_r);
      assert (primed_l == primed_r);
      assert (line_active_l == line_active_r);
      assert (pending_l == pending_r);
      assert (prime_step_l == prime_step_r);
      assert (left_l == left_r);
      assert (first_x_l == first_x_r);
      assert (drain_l == drain_r);

      // INVARIANT: the flags follow one another
      assert (!synced_next || synced_lead);
      assert (!synced_cur || synced_next);
      assert (!(synced_lead && !synced_next) || prime_step_l == 2'd2);
      assert (!(synced_next && !synced_cur) || prime_step_l == 2'd1);

      // INVARIANT: when the lookahead is in use, it has been loaded since reset
      assert (prime_step_l != 2'd3);
      assert (prime_step_l == 2'd0 || !primed_l);
      assert (!line_active_l || (prime_step_l == 2'd0 && !primed_l && !pending_l));
      assert (state_l == 3'd6 || (!pending_l && !line_active_l));
      assert (state_l != 3'd6 || pending_l || line_active_l);
      assert (!(state_l == 3'd0 || state_l == 3'd1) || prime_step_l == 2'd0);
      assert (state_l == 3'd0 || state_l == 3'd1 || synced_lead);
      assert (prime_step_l != 2'd2 || (synced_lead && synced_next == synced_cur));
      assert (prime_step_l != 2'd1 || synced_next);
      assert (!(primed_l || line_active_l) || synced_cur);

      // INVARIANT: each pipe's own lookahead is the other's partner lookahead
      if (synced_lead) begin
        assert (lead_pos_l == lead_partner_pos_r);
        assert (lead_partner_pos_l == lead_pos_r);
      end
      if (synced_next) begin
        assert (next_whi_l == next_partner_whi_r);
        assert (next_count_l == next_partner_count_r);
        assert (next_partner_whi_l == next_whi_r);
        assert (next_partner_count_l == next_count_r);
      end
      if (synced_cur) begin
        assert (cur_whi_l == cur_partner_whi_r);
        assert (cur_partner_whi_l == cur_whi_r);
        assert (remain_l == remain_r);
      end
    end
  end

endmodule
