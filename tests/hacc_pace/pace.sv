module hacc_pace_invariant (
  input wire        clk,
  input wire        rst_n,
  input wire        hold,
  input wire [26:0] h_start,
  input wire [10:0] h_last,
  input wire [26:0] p_start,
  input wire [10:0] p_last,
  input wire [19:0] h_step,
  input wire [9:0]  out_count,
  input wire        prime,
  input wire        go,
  input wire        first_line
);

  wire [2:0] remain;
  wire [2:0] k_own;
  wire [2:0] k_partner;
  wire       advance;
  wire       run;

  // remain, k_own, k_partner, advance and run are exposed as ports before this module is read
  scl_hacc u_hacc (
    .clk             (clk),
    .rst_n           (rst_n),
    .hold            (hold),
    .h_start         (h_start),
    .h_last          (h_last),
    .p_start         (p_start),
    .p_last          (p_last),
    .h_step          (h_step),
    .out_count       (out_count),
    .prime           (prime),
    .go              (go),
    .first_line      (first_line),
    .primed          (),
    .line_active     (),
    .line_done       (),
    .drained         (),
    .datapath_enable (),
    .h_read          (),
    .h_phase         (),
    .rd_valid        (),
    .rd_word         (),
    .emit            (),
    .emit_select     (),
    .emit_sof        (),
    .emit_eol        (),
    .line_start      (),
    .remain          (remain),
    .k_own           (k_own),
    .k_partner       (k_partner),
    .advance         (advance),
    .run             (run)
  );

  // MUTANT PACE
  // The pace with bit 2 of k_own held at 0 where k_own is the larger count, and the cycle
  // count that it would leave in remain.
  wire [2:0] k_max_short = (k_own > k_partner) ? {1'b0, k_own[1:0]} : k_partner;
  wire [2:0] pace_short = (k_max_short == 3'd0) ? 3'd1 : k_max_short;
  reg  [2:0] remain_short;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      remain_short <= 3'd0;
    else if (advance)
      remain_short <= pace_short;
    else if (run)
      remain_short <= remain_short - 3'd1;
  end

  // RESET IN THE FIRST CYCLE, THEN FREE
  reg first_cycle = 1'b1;

  always @(posedge clk)
    first_cycle <= 1'b0;

  // remain decides every emit and read, and only while the line runs.
  always @(*) begin
    if (first_cycle)
      assume (!rst_n);
    assert (!run || remain_short == remain);
  end

endmodule
