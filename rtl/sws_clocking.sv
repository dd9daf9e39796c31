// Clock roots, scan group gates and reset synchronizers of the block. In functional
// mode the core and ring clocks pass straight through. In test mode both roots take
// test_clk, and group g passes phase g of every 40 ns frame while shifting, or every
// group passes phase 0 while capturing. scan_enable is sampled once a frame, and no
// gate passes a pulse in the frame that follows a change.
module sws_clocking (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       test_clk,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  input  logic       scan_enable,
  output logic [3:0] core_group_clk,
  output logic       ring_group_clk,
  output logic       core_rst_n_sync,
  output logic       ring_rst_n_sync,
  output logic       core_rst_n_ring,
  output logic       scan_shift,
  output logic       scan_frame
);

  logic       core_root_clk;
  logic       ring_root_clk;
  logic [1:0] phase_q;
  logic       scan_shift_q;
  logic       quiet_q;
  logic       sample_next;
  logic [3:0] test_pattern;
  logic [3:0] group_enable;
  logic       scan_frame_q;

  // Clock roots
  sws_clock_mux u_core_root_mux (
    .clk0    (core_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (core_root_clk)
  );

  sws_clock_mux u_ring_root_mux (
    .clk0    (ring_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (ring_root_clk)
  );

  // Frame phase and scan enable sample
  // The edge that takes phase_q to p is the phase-p edge. scan_shift changes at the
  // phase-3 edge, which is also group 3's shift edge, so its path to the group 3 scan
  // enables must meet hold against that edge. test_mode low clears these registers,
  // which also gives them a known state while test_clk is stopped.
  assign sample_next = (phase_q == 2'd2);

  always_ff @(posedge test_clk or negedge test_mode) begin
    if (!test_mode) begin
      phase_q      <= 2'd0;
      scan_shift_q <= 1'b0;
      quiet_q      <= 1'b1;
    end else begin
      phase_q <= phase_q + 2'd1;
      if (sample_next) begin
        scan_shift_q <= scan_enable;
        quiet_q      <= (scan_enable != scan_shift_q);
      end
    end
  end

  assign scan_shift = scan_shift_q;

  // Group enables
  // Each enable is decoded from the phase before the edge it opens, so it is stable
  // while the gate's latch is transparent. quiet_q starts high so that no pulse
  // leaves before scan_enable has been sampled once.
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      if (scan_shift_q) begin
        test_pattern[group] = (phase_q == 2'(group + 3));
      end else begin
        test_pattern[group] = (phase_q == 2'd3);
      end
    end
  end

  assign group_enable = ~{4{test_mode}} | (test_pattern & ~{4{quiet_q}});

  // Group gates
  // test_enable stays low because in test mode these gates make the scan pulses.
  sws_clock_gate u_core_group_gate_0 (
    .clk         (core_root_clk),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (core_group_clk[0])
  );

  sws_clock_gate u_core_group_gate_1 (
    .clk         (core_root_clk),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (core_group_clk[1])
  );

  sws_clock_gate u_core_group_gate_2 (
    .clk         (core_root_clk),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .gated_clk   (core_group_clk[2])
  );

  sws_clock_gate u_core_group_gate_3 (
    .clk         (core_root_clk),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (core_group_clk[3])
  );

  sws_clock_gate u_ring_group_gate (
    .clk         (ring_root_clk),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .gated_clk   (ring_group_clk)
  );

  // Frame marker for the tester
  // This flop must stay out of the scan chains, because it has to toggle while the
  // chains shift.
  always_ff @(posedge core_group_clk[0] or negedge test_mode) begin
    if (!test_mode) begin
      scan_frame_q <= 1'b0;
    end else begin
      scan_frame_q <= !scan_frame_q;
    end
  end

  assign scan_frame = scan_frame_q;

  // Reset synchronizers
  sws_reset_sync u_core_reset_sync (
    .clk       (core_root_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  sws_reset_sync u_ring_reset_sync (
    .clk       (ring_root_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_sync)
  );

  // The ring registers learn of a core reset from this copy of the core's own reset. It
  // falls at once, so a reset pulse of any width is seen, and stays low until the core has
  // left reset and two ring edges have passed.
  sws_reset_sync u_core_reset_ring_sync (
    .clk       (ring_root_clk),
    .rst_n     (core_rst_n_sync),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_ring)
  );

endmodule
