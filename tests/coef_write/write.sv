module coef_write_invariant (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_en,
  input wire        test_mode,
  input wire        request,
  input wire [9:0]  held_address,
  input wire [31:0] held_wdata,
  input wire        held_write,
  input wire        take_sof,
  input wire [3:0]  input_error,
  input wire        write_active,
  input wire        input_idle,
  input wire        st_starve_left,
  input wire        st_starve_right,
  input wire        line_ready_left,
  input wire        line_ready_right,
  input wire        rd_idle_left,
  input wire        rd_idle_right,
  input wire        out_hold,
  input wire        h_read_next,
  input wire [5:0]  h_phase_next,
  input wire        v_request_next,
  input wire [5:0]  v_phase_next
);

  // READ REQUESTS
  // The accumulators' requests are registers in the clk domain, so they change only at its edges.
  reg       h_read;
  reg [5:0] h_phase;
  reg       v_request;
  reg [5:0] v_phase;

  always @(posedge clk) begin
    h_read <= h_read_next;
    h_phase <= h_phase_next;
    v_request <= v_request_next;
    v_phase <= v_phase_next;
  end

  // REGISTER FILE AND SEQUENCER
  wire        pending_valid;
  wire [9:0]  pending_src_half;
  wire [11:0] pending_src_height;
  wire [9:0]  pending_dst_half;
  wire [11:0] pending_dst_height;
  wire [19:0] pending_h_step;
  wire [19:0] pending_v_step;
  wire [15:0] pending_h_start;
  wire [15:0] pending_v_start;
  wire        pending_load;
  wire        swap_done;
  wire        seam_error;
  wire        read_active;
  wire        coef_set;
  wire        swap_armed;
  wire        coef_busy;
  wire        cw_valid;
  wire [6:0]  cw_addr;
  wire [31:0] cw_data;
  wire        cw_done_left;
  wire        cw_done_right;
  wire        write_strobe;
  wire        in_window;

  // write_strobe and in_window of scl_regs, and write_fire of scl_coef, are exposed as ports
  scl_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .request            (request),
    .held_address       (held_address),
    .held_wdata         (held_wdata),
    .held_write         (held_write),
    .acknowledge        (),
    .read_data          (),
    .read_error         (),
    .running            (),
    .take_sof           (take_sof),
    .input_error        (input_error),
    .write_active       (write_active),
    .input_idle         (input_idle),
    .enable             (),
    .src_half           (),
    .src_height         (),
    .pending_valid      (pending_valid),
    .pending_src_half   (pending_src_half),
    .pending_src_height (pending_src_height),
    .pending_dst_half   (pending_dst_half),
    .pending_dst_height (pending_dst_height),
    .pending_h_step     (pending_h_step),
    .pending_v_step     (pending_v_step),
    .pending_h_start    (pending_h_start),
    .pending_v_start    (pending_v_start),
    .pending_load       (pending_load),
    .swap_done          (swap_done),
    .seam_error         (seam_error),
    .read_active        (read_active),
    .coef_set           (coef_set),
    .swap_armed         (swap_armed),
    .coef_busy          (coef_busy),
    .cw_valid           (cw_valid),
    .cw_addr            (cw_addr),
    .cw_data            (cw_data),
    .cw_done_left       (cw_done_left),
    .cw_done_right      (cw_done_right),
    .st_starve_left     (st_starve_left),
    .st_starve_right    (st_starve_right),
    .write_strobe       (write_strobe),
    .in_window          (in_window)
  );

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
    .pending_load       (pending_load),
    .swap_armed         (swap_armed),
    .coef_busy          (coef_busy),
    .swap_done          (swap_done),
    .coef_set           (coef_set),
    .seam_error         (seam_error),
    .read_active        (read_active),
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
    .dst_height         ()
  );

  // PIPE PORT REGISTERS
  // Both pipes register the same top signals, so one copy stands for both after the reset cycle.
  reg        cw_valid_q;
  reg        hold;
  reg [6:0]  cw_addr_q;
  reg [31:0] cw_data_q;
  reg        coef_set_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_valid_q <= 1'b0;
      hold <= 1'b0;
    end else begin
      cw_valid_q <= cw_valid;
      hold <= out_hold;
    end
  end

  always @(posedge clk) begin
    cw_addr_q <= cw_addr;
    cw_data_q <= cw_data;
    coef_set_q <= coef_set;
  end

  // COEFFICIENT STORES
  // The pipes read their stores in lock step: h_read and v_request are the same in both.
  wire write_fire_left;
  wire write_fire_right;
  wire v_grant;

  scl_coef u_coef_left (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .hold       (hold),
    .coef_set   (coef_set_q),
    .h_read     (h_read),
    .h_phase    (h_phase),
    .v_request  (v_request),
    .v_phase    (v_phase),
    .v_grant    (v_grant),
    .cw_valid   (cw_valid_q),
    .cw_addr    (cw_addr_q),
    .cw_data    (cw_data_q),
    .cw_done    (cw_done_left),
    .read_data  (),
    .write_fire (write_fire_left)
  );

  scl_coef u_coef_right (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .hold       (hold),
    .coef_set   (coef_set_q),
    .h_read     (h_read),
    .h_phase    (h_phase),
    .v_request  (v_request),
    .v_phase    (v_phase),
    .v_grant    (),
    .cw_valid   (cw_valid_q),
    .cw_addr    (cw_addr_q),
    .cw_data    (cw_data_q),
    .cw_done    (cw_done_right),
    .read_data  (),
    .write_fire (write_fire_right)
  );

  // MUTANT LEFT STORE AND BUFFER
  // The left store's write_served with its clear taken on cw_valid instead of its inverse, and
  // the buffer of scl_regs fed by that store's cw_done.
  reg  write_served_mutant;
  reg  cw_done_mutant;
  reg  done_left_mutant;
  reg  done_right_mutant;
  reg  seen_left_mutant;
  reg  seen_right_mutant;
  reg  cw_valid_mutant;
  wire write_fire_mutant = cw_valid_q & ~write_served_mutant & ~h_read & ~v_grant;
  wire left_written_mutant = seen_left_mutant | done_left_mutant;
  wire right_written_mutant = seen_right_mutant | done_right_mutant;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_served_mutant <= 1'b0;
      cw_done_mutant <= 1'b0;
      done_left_mutant <= 1'b0;
      done_right_mutant <= 1'b0;
      seen_left_mutant <= 1'b0;
      seen_right_mutant <= 1'b0;
      cw_valid_mutant <= 1'b0;
    end else begin
      cw_done_mutant <= write_fire_mutant;
      if (cw_valid_q)
        write_served_mutant <= 1'b0;
      else if (write_fire_mutant)
        write_served_mutant <= 1'b1;
      done_left_mutant <= cw_done_mutant;
      done_right_mutant <= cw_done_right;
      if (cw_valid_mutant & left_written_mutant & right_written_mutant) begin
        cw_valid_mutant <= 1'b0;
        seen_left_mutant <= 1'b0;
        seen_right_mutant <= 1'b0;
      end else begin
        if (write_strobe & in_window)
          cw_valid_mutant <= 1'b1;
        if (cw_valid_mutant & done_left_mutant)
          seen_left_mutant <= 1'b1;
        if (cw_valid_mutant & done_right_mutant)
          seen_right_mutant <= 1'b1;
      end
    end
  end

  // LAST WORD WRITTEN BY THE LEFT STORE
  reg        last_valid;
  reg [7:0]  last_address;
  reg [31:0] last_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_valid <= 1'b0;
    else if (write_fire_left)
      last_valid <= 1'b1;
  end

  always @(posedge clk) begin
    if (write_fire_left) begin
      last_address <= {~coef_set_q, cw_addr_q};
      last_data <= cw_data_q;
    end
  end

  // RESET IN THE FIRST CYCLE, THEN FREE
  // scan_en opens the register file's clock gate in every cycle, so it is held low as in
  // functional operation.
  reg first_cycle = 1'b1;

  always @(posedge clk)
    first_cycle <= 1'b0;

  // The buffer empties in the same cycles, and the mutant's store writes every word that the
  // design writes and otherwise only repeats the word that it wrote last.
  always @(*) begin
    if (first_cycle)
      assume (!rst_n);
    assume (!scan_en);
    assert (cw_valid_mutant == cw_valid);
    assert (!write_fire_left || write_fire_mutant);
    assert (!(write_fire_mutant && !write_fire_left) ||
            (last_valid && last_address == {~coef_set_q, cw_addr_q} && last_data == cw_data_q));
  end

endmodule
