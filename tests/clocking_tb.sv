// Testbench of sws_clocking: group pulses, scan enable sampling and reset synchronizers
`timescale 1ns/1ps

module clocking_tb;

  localparam real CORE_HALF = 3.75;
  localparam real RING_HALF = 10.0;
  localparam real TEST_HALF = 5.0;
  localparam real TEST_PERIOD = 10.0;

  logic       core_clk;
  logic       ring_clk;
  logic       test_clk;
  logic       core_rst_n;
  logic       ring_rst_n;
  logic       test_mode;
  logic       scan_enable;
  logic [3:0] core_group_clk;
  logic       ring_group_clk;
  logic       core_rst_n_sync;
  logic       ring_rst_n_sync;
  logic       scan_shift;
  logic       scan_frame;

  sws_clocking dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .test_clk        (test_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_enable     (scan_enable),
    .core_group_clk  (core_group_clk),
    .ring_group_clk  (ring_group_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .ring_rst_n_sync (ring_rst_n_sync),
    .scan_shift      (scan_shift),
    .scan_frame      (scan_frame)
  );

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.0;
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  initial begin
    test_clk = 1'b0;
    #1.0;
    forever #(TEST_HALF) test_clk = !test_clk;
  end

  // Check bookkeeping
  // Each check is counted once at the end: it passes when it was exercised and never
  // failed, so a check that never ran is reported as failed.
  localparam int CHECKS = 17;

  int    check_runs [CHECKS];
  int    check_errors [CHECKS];
  string check_names [CHECKS];

  localparam int FUNC_CORE_FOLLOW   = 0;
  localparam int FUNC_RING_FOLLOW   = 1;
  localparam int FUNC_STATIC        = 2;
  localparam int RESET_ASSERT       = 3;
  localparam int RESET_CORE_RELEASE = 4;
  localparam int RESET_RING_RELEASE = 5;
  localparam int RESET_BYPASS       = 6;
  localparam int NO_EARLY_PULSE     = 7;
  localparam int SHIFT_PATTERN      = 8;
  localparam int SHIFT_PER_FRAME    = 9;
  localparam int STAGGER            = 10;
  localparam int RING_FOLLOWS_3     = 11;
  localparam int SAMPLE_PHASE       = 12;
  localparam int DEAD_FRAME         = 13;
  localparam int CAPTURE_PHASE      = 14;
  localparam int FRAME_MARKER       = 15;
  localparam int EQUAL_SHIFT        = 16;

  initial begin
    check_names[FUNC_CORE_FOLLOW]   = "functional: every core group passes every core_clk edge";
    check_names[FUNC_RING_FOLLOW]   = "functional: ring gate passes every ring_clk edge";
    check_names[FUNC_STATIC]        = "functional: scan_shift and scan_frame low";
    check_names[RESET_ASSERT]       = "reset synchronizers assert asynchronously";
    check_names[RESET_CORE_RELEASE] = "core reset released on the second core edge";
    check_names[RESET_RING_RELEASE] = "ring reset released on the second ring edge";
    check_names[RESET_BYPASS]       = "test mode: reset ports act directly";
    check_names[NO_EARLY_PULSE]     = "test mode: no pulse before scan_enable is sampled";
    check_names[SHIFT_PATTERN]      = "shift: group g pulses at phase g only";
    check_names[SHIFT_PER_FRAME]    = "shift: one pulse per group per frame";
    check_names[STAGGER]            = "shift: group edges 10 ns apart";
    check_names[RING_FOLLOWS_3]     = "ring gate follows group 3";
    check_names[SAMPLE_PHASE]       = "scan_shift changes at phase-3 edges only";
    check_names[DEAD_FRAME]         = "no pulse for one frame after a scan_shift change";
    check_names[CAPTURE_PHASE]      = "capture: every group at phase 0 only";
    check_names[FRAME_MARKER]       = "scan_frame toggles on each group 0 pulse only";
    check_names[EQUAL_SHIFT]        = "equal shift pulse counts before each capture";
    for (int index = 0; index < CHECKS; index++) begin
      check_runs[index] = 0;
      check_errors[index] = 0;
    end
  end

  task automatic check(input int index, input bit ok, input string detail);
    check_runs[index]++;
    if (!ok) begin
      check_errors[index]++;
      if (check_errors[index] <= 5) begin
        $display("FAIL %0t ns: %s: %s", $time, check_names[index], detail);
      end
    end
  endtask

  // Functional mode edge counts
  int core_edges;
  int ring_edges;
  int core_group_edges [4];
  int ring_group_edges;
  bit functional_count;

  always @(posedge core_clk) begin
    if (functional_count) begin
      core_edges++;
    end
  end

  always @(posedge ring_clk) begin
    if (functional_count) begin
      ring_edges++;
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_count
    always @(posedge core_group_clk[group]) begin
      if (functional_count) begin
        core_group_edges[group]++;
      end
    end
  end

  always @(posedge ring_group_clk) begin
    if (functional_count) begin
      ring_group_edges++;
    end
  end

  // Test mode edge monitor
  // Every test_clk edge is classified 1 ns after it, against the frame phase that the
  // first scan_shift change fixes (that change is a phase-3 edge). Values before the
  // edge are taken at the preceding falling edge.
  bit     monitor_on;
  int     edge_index;
  bit     phase_known;
  int     phase_origin;
  bit     shift_before;
  bit     frame_before;
  int     quiet_until;
  real    test_edge_time;
  real    group0_time;
  int     frame_pulses [5];
  bit     frame_all_shift;
  int     burst_pulses [5];
  int     raw_pulses [5];
  int     seen_pulses [5];
  logic [4:0] pulses;
  logic [4:0] expected;
  int     phase;
  bit     in_quiet;

  always @(negedge test_clk) begin
    shift_before = scan_shift;
    frame_before = scan_frame;
  end

  always @(posedge test_clk) begin
    test_edge_time = $realtime;
  end

  for (genvar group = 0; group < 4; group++) begin : g_raw
    always @(posedge core_group_clk[group]) begin
      if (monitor_on) begin
        raw_pulses[group]++;
        check(STAGGER, $realtime == test_edge_time, $sformatf("group %0d edge off a test_clk edge", group));
      end
    end
  end

  always @(posedge ring_group_clk) begin
    if (monitor_on) begin
      raw_pulses[4]++;
    end
  end

  always @(posedge test_clk) begin
    if (monitor_on) begin
      #1.0;
      pulses = {ring_group_clk, core_group_clk};
      for (int index = 0; index < 5; index++) begin
        seen_pulses[index] += int'(pulses[index]);
      end
      phase = phase_known ? (((edge_index - phase_origin) % 4 + 4) % 4) : -1;

      // scan_shift sampling and the quiet frame
      if (scan_shift !== shift_before) begin
        if (!phase_known) begin
          phase_known = 1'b1;
          phase_origin = (edge_index + 1) % 4;
          phase = 3;
        end
        check(SAMPLE_PHASE, phase == 3, $sformatf("scan_shift changed at phase %0d", phase));
        quiet_until = edge_index + 4;
      end
      in_quiet = (edge_index > quiet_until - 4) && (edge_index <= quiet_until);

      // Expected pulses at this edge
      expected = 5'b0;
      if (phase_known && !in_quiet) begin
        if (shift_before) begin
          expected = (5'b00001 << phase) | ((phase == 3) ? 5'b10000 : 5'b0);
        end else if (phase == 0) begin
          expected = 5'b11111;
        end
      end

      if (!phase_known) begin
        check(NO_EARLY_PULSE, pulses == 5'b0, $sformatf("pulses %b before scan_enable was sampled", pulses));
      end else if (in_quiet) begin
        check(DEAD_FRAME, pulses == 5'b0, $sformatf("pulses %b in the quiet frame", pulses));
      end else if (shift_before) begin
        check(SHIFT_PATTERN, pulses[3:0] == expected[3:0], $sformatf("phase %0d pulses %b", phase, pulses[3:0]));
        check(RING_FOLLOWS_3, pulses[4] == pulses[3], $sformatf("ring %b group 3 %b", pulses[4], pulses[3]));
      end else begin
        check(CAPTURE_PHASE, pulses[3:0] == expected[3:0], $sformatf("phase %0d pulses %b", phase, pulses[3:0]));
        check(RING_FOLLOWS_3, pulses[4] == pulses[3], $sformatf("ring %b group 3 %b", pulses[4], pulses[3]));
      end

      // Stagger against this frame's group 0 edge
      if (pulses[0] && shift_before) begin
        group0_time = test_edge_time;
      end
      for (int group = 1; group < 4; group++) begin
        if (pulses[group] && shift_before && phase_known && !in_quiet) begin
          check(STAGGER, test_edge_time - group0_time == TEST_PERIOD * group,
                $sformatf("group %0d edge %0.1f ns after group 0", group, test_edge_time - group0_time));
        end
      end

      // Pulses per group in each whole shift frame
      if (phase == 0) begin
        frame_all_shift = 1'b1;
        for (int index = 0; index < 5; index++) begin
          frame_pulses[index] = 0;
        end
      end
      if (!shift_before || in_quiet) begin
        frame_all_shift = 1'b0;
      end
      for (int index = 0; index < 5; index++) begin
        frame_pulses[index] += int'(pulses[index]);
      end
      if (phase == 3 && frame_all_shift) begin
        for (int index = 0; index < 5; index++) begin
          check(SHIFT_PER_FRAME, frame_pulses[index] == 1, $sformatf("clock %0d pulsed %0d times", index, frame_pulses[index]));
        end
      end

      // Shift bursts end at a capture pulse
      if (shift_before) begin
        for (int index = 0; index < 5; index++) begin
          burst_pulses[index] += int'(pulses[index]);
        end
      end else if (pulses != 5'b0) begin
        for (int index = 1; index < 5; index++) begin
          check(EQUAL_SHIFT, burst_pulses[index] == burst_pulses[0],
                $sformatf("clock %0d shifted %0d times, group 0 %0d", index, burst_pulses[index], burst_pulses[0]));
        end
        for (int index = 0; index < 5; index++) begin
          burst_pulses[index] = 0;
        end
      end

      // Frame marker
      check(FRAME_MARKER, scan_frame === (pulses[0] ? !frame_before : frame_before),
            $sformatf("scan_frame %b before %b group 0 %b", scan_frame, frame_before, pulses[0]));

      edge_index++;
    end
  end

  // Helpers
  task automatic wait_group0_shift_edge();
    do begin
      @(posedge core_group_clk[0]);
    end while (!scan_shift);
  endtask

  task automatic reset_release_check(input bit core_side);
    int edges;
    edges = 0;
    if (core_side) begin
      #2.1;
      core_rst_n = 1'b1;
      while (edges < 3) begin
        @(posedge core_clk);
        edges++;
        #0.1;
        check(RESET_CORE_RELEASE, core_rst_n_sync === (edges >= 2), $sformatf("sync %b after %0d edges", core_rst_n_sync, edges));
      end
    end else begin
      #4.3;
      ring_rst_n = 1'b1;
      while (edges < 3) begin
        @(posedge ring_clk);
        edges++;
        #0.1;
        check(RESET_RING_RELEASE, ring_rst_n_sync === (edges >= 2), $sformatf("sync %b after %0d edges", ring_rst_n_sync, edges));
      end
    end
  endtask

  // Sequence
  initial begin
    test_mode = 1'b0;
    scan_enable = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    monitor_on = 1'b0;
    functional_count = 1'b0;
    edge_index = 0;
    quiet_until = -100;
    phase_known = 1'b0;
    frame_all_shift = 1'b0;
    group0_time = 0.0;
    for (int index = 0; index < 5; index++) begin
      burst_pulses[index] = 0;
      raw_pulses[index] = 0;
      seen_pulses[index] = 0;
      frame_pulses[index] = 0;
    end

    // Functional mode: reset release, then asynchronous assertion
    #20.0;
    check(RESET_ASSERT, core_rst_n_sync === 1'b0 && ring_rst_n_sync === 1'b0, "synchronized resets not low during reset");
    @(posedge core_clk);
    reset_release_check(1'b1);
    @(posedge ring_clk);
    reset_release_check(1'b0);
    #3.3;
    core_rst_n = 1'b0;
    #0.01;
    check(RESET_ASSERT, core_rst_n_sync === 1'b0, "core reset not asserted at once");
    #5.2;
    ring_rst_n = 1'b0;
    #0.01;
    check(RESET_ASSERT, ring_rst_n_sync === 1'b0, "ring reset not asserted at once");
    @(posedge core_clk);
    reset_release_check(1'b1);
    @(posedge ring_clk);
    reset_release_check(1'b0);

    // Functional mode: gates pass every edge
    @(negedge core_clk);
    functional_count = 1'b1;
    repeat (200) begin
      @(negedge core_clk);
      check(FUNC_STATIC, scan_shift === 1'b0 && scan_frame === 1'b0, "scan_shift or scan_frame not low");
    end
    functional_count = 1'b0;
    for (int group = 0; group < 4; group++) begin
      check(FUNC_CORE_FOLLOW, core_group_edges[group] == core_edges,
            $sformatf("group %0d: %0d edges of %0d", group, core_group_edges[group], core_edges));
    end
    check(FUNC_RING_FOLLOW, ring_group_edges == ring_edges, $sformatf("%0d edges of %0d", ring_group_edges, ring_edges));

    // Test mode, shifting from the start
    @(negedge test_clk);
    #1.5;
    scan_enable = 1'b1;
    test_mode = 1'b1;
    monitor_on = 1'b1;
    #2.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.01;
    check(RESET_BYPASS, core_rst_n_sync === 1'b0 && ring_rst_n_sync === 1'b0, "resets not asserted");
    #1.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.01;
    check(RESET_BYPASS, core_rst_n_sync === 1'b1 && ring_rst_n_sync === 1'b1, "resets not released at once");

    // Shift, then scan_enable falls 16 ns after a group 0 edge
    repeat (6) begin
      wait_group0_shift_edge();
    end
    #16.0;
    scan_enable = 1'b0;

    // Two capture frames, then shift again from mid-frame
    @(posedge core_group_clk[0]);
    #40.0;
    #7.0;
    scan_enable = 1'b1;
    repeat (5) begin
      wait_group0_shift_edge();
    end

    // Falls just before the sampling edge
    #26.0;
    scan_enable = 1'b0;
    @(posedge core_group_clk[0]);
    #3.0;
    scan_enable = 1'b1;
    repeat (4) begin
      wait_group0_shift_edge();
    end

    // Falls just after the sampling edge
    #33.0;
    scan_enable = 1'b0;
    @(posedge core_group_clk[0]);
    #39.0;
    scan_enable = 1'b1;
    repeat (3) begin
      wait_group0_shift_edge();
    end

    // A one-frame capture in the tester's usual form
    #5.0;
    scan_enable = 1'b0;
    @(posedge core_group_clk[0]);
    #1.0;
    scan_enable = 1'b1;
    repeat (3) begin
      wait_group0_shift_edge();
    end
    #16.0;
    scan_enable = 1'b0;
    @(posedge core_group_clk[0]);
    #63.0;

    // No glitch pulses between test_clk edges
    monitor_on = 1'b0;
    for (int index = 0; index < 5; index++) begin
      check(STAGGER, raw_pulses[index] == seen_pulses[index],
            $sformatf("clock %0d: %0d edges, %0d at test_clk edges", index, raw_pulses[index], seen_pulses[index]));
    end

    // Back to functional mode
    @(negedge test_clk);
    test_mode = 1'b0;
    #0.01;
    check(FUNC_STATIC, scan_shift === 1'b0 && scan_frame === 1'b0, "scan_shift or scan_frame not cleared");
    core_rst_n = 1'b0;
    #0.01;
    check(RESET_ASSERT, core_rst_n_sync === 1'b0, "core reset not asserted at once after test mode");
    @(posedge core_clk);
    reset_release_check(1'b1);
    core_edges = 0;
    for (int group = 0; group < 4; group++) begin
      core_group_edges[group] = 0;
    end
    @(negedge core_clk);
    functional_count = 1'b1;
    repeat (20) begin
      @(negedge core_clk);
    end
    functional_count = 1'b0;
    for (int group = 0; group < 4; group++) begin
      check(FUNC_CORE_FOLLOW, core_group_edges[group] == core_edges,
            $sformatf("after test mode, group %0d: %0d edges of %0d", group, core_group_edges[group], core_edges));
    end

    finish_run();
  end

  // Watchdog
  initial begin
    #20000.0;
    $display("FAIL: simulation did not finish");
    finish_run();
  end

  task automatic finish_run();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    for (int index = 0; index < CHECKS; index++) begin
      if (check_runs[index] > 0 && check_errors[index] == 0) begin
        passed++;
        $display("PASS %s (%0d)", check_names[index], check_runs[index]);
      end else begin
        failed++;
        $display("FAIL %s (%0d of %0d)", check_names[index], check_errors[index], check_runs[index]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish_and_return(failed != 0);
  endtask

endmodule
