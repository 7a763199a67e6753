  // PROBE: cycles in which the right pipe reports its rows ready and the left pipe does not, while
  // a line could start. Top mutant 3 (ready_left held at 1 in both_ready) starts the line in the
  // first such cycle; the original waits for the left pipe.
  integer probe_lag = 0;
  always @(posedge clk) begin
    if ((state == LINES) & ~lines_done & (quiet == 3'd0) & ready_right & ~ready_left) begin
      probe_lag = probe_lag + 1;
    end else begin
      if (probe_lag > 0)
        $display("SEAM LAG %0d line %0d half_width %0d out_count %0d h_step %0d", probe_lag, lines_sent,
                 half_width, out_count, h_step);
      probe_lag = 0;
    end
  end
