module emit_select_invariant (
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

  wire        primed;
  wire        line_active;
  wire        emit;
  wire [11:0] emit_select;
  wire [1:0]  prime_step;
  wire [29:9] next_pos;
  wire [29:9] cur_pos;
  wire [9:0]  next_whi;
  wire [9:0]  cur_whi;

  // the registers below the ports are exposed before this module is read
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
    .primed          (primed),
    .line_active     (line_active),
    .line_done       (),
    .drained         (),
    .datapath_enable (),
    .h_read          (),
    .h_phase         (),
    .rd_valid        (),
    .rd_word         (),
    .emit            (emit),
    .emit_select     (emit_select),
    .emit_sof        (),
    .emit_eol        (),
    .line_start      (),
    .prime_step      (prime_step),
    .next_pos        (next_pos),
    .cur_pos         (cur_pos),
    .next_whi        (next_whi),
    .cur_whi         (cur_whi)
  );

  // HIGHEST WORD OF A WINDOW
  function [9:0] high_word;
    input [13:0] column;
    input [10:0] last;
    reg   [15:0] high_column;
    begin
      high_column = {2'b00, column} + 16'd2;
      if (high_column[14:0] > {4'd0, last})
        high_word = last[10:1];
      else
        high_word = high_column[10:1];
    end
  endfunction

  // RESET IN THE FIRST CYCLE, THEN FREE
  reg first_cycle = 1'b1;
  reg [10:0] h_last_before;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
    h_last_before <= h_last;
  end

  wire busy = (prime_step != 2'd0) | primed | line_active;

  // The sequencer changes h_last only between frames, while the pipe is idle.
  always @(*) begin
    if (first_cycle)
      assume (!rst_n);
    else if (busy)
      assume (h_last == h_last_before);
  end

  // Each window's highest word is the one of its own position, so the select of tap 1
  // is 2 or 3 below the newest odd column, and never 4 or more.
  always @(*) begin
    if (!first_cycle) begin
      if (prime_step == 2'd1 || primed || line_active)
        assert (next_whi == high_word(next_pos[29:16], h_last));
      if (primed || line_active)
        assert (cur_whi == high_word(cur_pos[29:16], h_last));
      if (emit)
        assert (!emit_select[5]);
    end
  end

endmodule
