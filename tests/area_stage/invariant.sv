module area_stage_invariant (
  input wire        clk,
  input wire        rst_n,
  input wire        hold,
  input wire        frame_start,
  input wire [19:0] v_step,
  input wire [15:0] v_start,
  input wire [11:0] src_height,
  input wire [11:0] dst_height,
  input wire        line_go,
  input wire        v_grant,
  input wire [31:0] coef_data,
  input wire [15:0] line_count,
  input wire [26:0] h_start,
  input wire [10:0] h_last,
  input wire [26:0] p_start,
  input wire [10:0] p_last,
  input wire [19:0] h_step,
  input wire [9:0]  out_count
);

  localparam [2:0] FOLD = 3'd4;

  wire        prime;
  wire        go;
  wire        first_line;
  wire        primed;
  wire        line_done;
  wire        line_start;
  wire        drained;
  wire [15:0] release_current;
  wire [2:0]  state;
  wire [3:0]  area_stage;

  // state and area_stage are exposed as ports before this module is read
  scl_vacc u_vacc (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_start     (frame_start),
    .v_step          (v_step),
    .v_start         (v_start),
    .src_height      (src_height),
    .dst_height      (dst_height),
    .line_go         (line_go),
    .line_ready      (),
    .rd_idle         (),
    .st_starve       (),
    .prime           (prime),
    .go              (go),
    .first_line      (first_line),
    .primed          (primed),
    .line_done       (line_done),
    .line_start      (line_start),
    .drained         (drained),
    .v_request       (),
    .v_phase         (),
    .v_grant         (v_grant),
    .coef_data       (coef_data),
    .line_count      (line_count),
    .release_current (release_current),
    .release_next    (),
    .store_area      (),
    .fold_coef       (),
    .state           (state),
    .area_stage      (area_stage)
  );

  scl_hacc #(.HTAPS(4)) u_hacc (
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
    .line_active     (),
    .line_done       (line_done),
    .drained         (drained),
    .datapath_enable (),
    .h_read          (),
    .h_phase         (),
    .rd_valid        (),
    .rd_word         (),
    .emit            (),
    .emit_select     (),
    .emit_sof        (),
    .emit_eol        (),
    .line_start      (line_start)
  );

  // RESET IN THE FIRST CYCLE, THEN FREE
  reg first_cycle = 1'b1;

  always @(posedge clk)
    first_cycle <= 1'b0;

  // AREA BITS TAKEN OUTSIDE FOLD
  // The register below is loaded in every cycle but FOLD, from the same store rows as
  // area_stage. It starts from any value.
  reg  [3:0] area_outside_fold;
  wire [3:0] area_now;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_area
      wire [3:0] row;
      assign row = {1'b0, release_current[2:0]} + {2'b00, i[1:0] - release_current[1:0]};
      assign area_now[i] = row[2];
    end
  endgenerate

  always @(posedge clk)
    if (state != FOLD)
      area_outside_fold <= area_now;

  // store_area takes area_stage only when line_start is 1.
  always @(*) begin
    if (first_cycle)
      assume (!rst_n);
    else if (line_start)
      assert (area_outside_fold == area_stage);
  end

endmodule
