module valid_reset_invariant (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_en,
  input wire        datapath_enable,
  input wire        read_fired,
  input wire        line_start,
  input wire [39:0] fold_coef,
  input wire [59:0] store_data
);

  wire gclk;
  wire valid_capture;
  wire valid_transport;

  // READ-SIDE CLOCK GATE AS IN THE PIPE
  // run.sh checks that scl_pipe still builds the gate enable this way.
  wire read_gate_enable = datapath_enable | ~rst_n;

  scl_clk_gate u_read_gate (
    .clk     (clk),
    .enable  (read_gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // valid_capture and valid_transport are exposed as ports before this module is read
  scl_vfilt u_vfilt (
    .clk             (gclk),
    .rst_n           (rst_n),
    .read_fired      (read_fired),
    .line_start      (line_start),
    .fold_coef       (fold_coef),
    .store_data_0    (store_data),
    .store_data_1    (store_data),
    .store_data_2    (store_data),
    .store_data_3    (store_data),
    .vword           (),
    .vword_valid     (),
    .valid_capture   (valid_capture),
    .valid_transport (valid_transport)
  );

  // VALID_TRANSPORT WITHOUT ITS RESET
  reg valid_transport_unreset;

  always @(posedge gclk)
    valid_transport_unreset <= valid_capture;

  // CLOCK AND RESET
  // Each step of the global clock is half a clk period. rst_n may change in any step and
  // starts low, and once low it stays low for at least two clk periods, a fifth of the
  // interface document's minimum.
  reg       clk_before;
  reg [2:0] low_steps = 3'd0;

  always @($global_clock) begin
    clk_before <= clk;
    if (rst_n)
      low_steps <= 3'd0;
    else if (low_steps != 3'd7)
      low_steps <= low_steps + 3'd1;
  end

  reg first_step = 1'b1;

  always @($global_clock)
    first_step <= 1'b0;

  always @(*) begin
    if (first_step) begin
      assume (!rst_n);
    end else begin
      assume (clk != clk_before);
      if (rst_n && low_steps != 3'd0)
        assume (low_steps >= 3'd4);
    end
  end

  // Out of reset the register with its reset and the one without hold the same value.
  always @(*)
    if (!first_step && rst_n)
      assert (valid_transport == valid_transport_unreset);

endmodule
