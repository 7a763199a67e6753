  // LINE TURNAROUND MONITOR (probe): clk cycle numbers of the left pipe's line events and of the
  // output port's line ends, printed from the first case of the latency bench.
  int probe_cycle = 0;
  bit probe_after_eol = 1'b0;
  always @(posedge clk) begin
    probe_cycle++;
    if (dut.u_pipe_left.u_hacc.line_done) $display("TURN %0d line_done", probe_cycle);
    if (dut.u_pipe_left.u_vacc.prime) $display("TURN %0d prime", probe_cycle);
    if (dut.u_pipe_left.line_ready && !dut.u_seam.ready_left) $display("TURN %0d line_ready", probe_cycle);
    if (dut.u_seam.go) $display("TURN %0d go", probe_cycle);
    if (dut.u_pipe_left.u_hacc.start_now)
      $display("TURN %0d start_now remain %0d", probe_cycle, dut.u_pipe_left.u_hacc.remain);
    if (dut.u_pipe_left.u_hacc.read_now && !dut.u_pipe_left.u_hacc.emit_now && dut.u_pipe_left.u_hacc.first_x)
      $display("TURN %0d first read", probe_cycle);
    if (dut.u_pipe_left.u_hacc.emit_now && dut.u_pipe_left.u_hacc.first_x) $display("TURN %0d first emit", probe_cycle);
    if (vout_valid && vout_eol) $display("TURN %0d port eol", probe_cycle);
    if (vout_valid && probe_after_eol) $display("TURN %0d port first beat after eol", probe_cycle);
    if (vout_valid) probe_after_eol = vout_eol;
  end
