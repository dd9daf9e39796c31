// Scan shift and capture of the block's netlist at the tester's frame timing
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // Ports
  logic           core_clk = 1'b0;
  logic           ring_clk = 1'b0;
  logic           test_clk = 1'b0;
  logic           core_rst_n = 1'b1;
  logic           ring_rst_n = 1'b1;
  logic           test_mode = 1'b0;
  logic           scan_enable = 1'b0;
  logic [15:0]    scan_in = '0;
  wire  [15:0]    scan_out;
  wire            scan_frame;
  logic           rd_full0_req_valid = 1'b0;
  wire            rd_full0_req_ready;
  logic [6:0]     rd_full0_req_x = '0;
  logic [6:0]     rd_full0_req_y = '0;
  logic           rd_full0_release = 1'b0;
  wire            rd_full0_rsp_valid;
  wire  [191:0]   rd_full0_rsp_data;
  logic           rd_full1_req_valid = 1'b0;
  wire            rd_full1_req_ready;
  logic [6:0]     rd_full1_req_x = '0;
  logic [6:0]     rd_full1_req_y = '0;
  logic           rd_full1_release = 1'b0;
  wire            rd_full1_rsp_valid;
  wire  [191:0]   rd_full1_rsp_data;
  logic           rd_half_req_valid = 1'b0;
  wire            rd_half_req_ready;
  logic [6:0]     rd_half_req_x = '0;
  logic [6:0]     rd_half_req_y = '0;
  logic           rd_half_release = 1'b0;
  wire            rd_half_rsp_valid;
  wire  [63:0]    rd_half_rsp_data;
  logic           rd_quarter_req_valid = 1'b0;
  wire            rd_quarter_req_ready;
  logic [6:0]     rd_quarter_req_x = '0;
  logic [6:0]     rd_quarter_req_y = '0;
  logic           rd_quarter_release = 1'b0;
  wire            rd_quarter_rsp_valid;
  wire  [31:0]    rd_quarter_rsp_data;
  wire            rd_restart;
  logic           fill_tvalid = 1'b0;
  wire            fill_tready;
  logic [127:0]   fill_tdata = '0;
  logic           fill_tlast = 1'b0;
  logic           fill_tuser = 1'b0;
  logic           recon_in_valid = 1'b0;
  logic [255:0]   recon_in_data = '0;
  wire            recon_out_valid;
  wire  [255:0]   recon_out_data;
  logic           cfg_in_valid = 1'b0;
  logic [7:0]     cfg_in_data = '0;
  wire            cfg_out_valid;
  wire  [7:0]     cfg_out_data;

  sws dut (.*);

  // Test clock
  // Edge n rises at 10n - 5 ns, and its phase is n mod 4, because the phase counter
  // leaves 0 at the first edge after test_mode rises.
  always #5 test_clk = !test_clk;

  function automatic realtime frame_start(int frame);
    return 40.0 * frame - 5.0;
  endfunction

  task automatic wait_until(realtime when);
    if (when > $realtime) begin
      #(when - $realtime);
    end
  endtask

  // Frame plan
  // Each frame gets the scan_enable value that the tester drives in it and the time of
  // the change after the frame's phase-0 edge. The kind of each frame then follows the
  // sampling rule: the value at the phase-3 edge decides the next frame, and a frame
  // after a change is dead.
  typedef enum {SHIFT, DEAD, CAPTURE} kind_t;
  localparam int MAX_FRAMES = 4096;

  bit    planned = 1'b0;

  kind_t kind [MAX_FRAMES];
  bit    enable_value [MAX_FRAMES];
  int    enable_delay [MAX_FRAMES];
  int    frames = 0;

  task automatic plan(int count, bit value, int delay);
    for (int index = 0; index < count; index++) begin
      enable_value[frames] = value;
      enable_delay[frames] = (index == 0) ? delay : -1;
      frames++;
    end
  endtask

  task automatic derive_kinds();
    kind[0] = DEAD;
    for (int frame = 0; frame + 1 < frames; frame++) begin
      bit previous;
      previous = (frame == 0) ? 1'b0 : enable_value[frame - 1];
      if (frame == 0 || enable_value[frame] != previous) begin
        kind[frame + 1] = DEAD;
      end else begin
        kind[frame + 1] = enable_value[frame] ? SHIFT : CAPTURE;
      end
    end
  endtask

  // Chain state as the tester knows it
  // Position 0 is next to scan_in, and a position is unknown until a known bit reaches it.
  bit [LONGEST-1:0] model [16];
  bit [LONGEST-1:0] known [16];
  bit [LONGEST-1:0] flop_q [16];
  bit [LONGEST-1:0] flop_d [16];
  bit [LONGEST-1:0] captured [16];
  bit [15:0]        pattern [16];

  int out_errors [16];
  int flop_errors [16];
  int capture_errors [16];
  int frame_errors = 0;
  int messages = 0;

  // Length measurement while the chains are flushed
  localparam int FLUSH = LONGEST + 64;
  bit in_bits [16][FLUSH + 2];
  bit out_bits [16][FLUSH + 2];
  int seen_length [16];

  function automatic void report(string text);
    if (messages < 30) begin
      $display("%0.1f ns  %s", $realtime, text);
    end
    messages++;
  endfunction

  function automatic bit next_bit(int chain);
    bit feedback;
    feedback = pattern[chain][15] ^ pattern[chain][13] ^ pattern[chain][12] ^ pattern[chain][10];
    pattern[chain] = {pattern[chain][14:0], feedback};
    return feedback;
  endfunction

  task automatic compare_flops(int chain, string when);
    for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
      if (known[chain][position] && flop_q[chain][position] != model[chain][position]) begin
        flop_errors[chain]++;
        report($sformatf("chain %0d position %0d holds %0b, expected %0b %s", chain, position,
                         flop_q[chain][position], model[chain][position], when));
      end
    end
  endtask

  // Shifts of one group
  // The tester samples scan_out 16 ns before the group's edge and drives scan_in 16 ns
  // after it, the port budget of the specification.
  task automatic run_group(int group);
    int shifts = 0;
    for (int frame = 0; frame < frames; frame++) begin
      realtime edge_time;
      if (kind[frame] != SHIFT) continue;
      edge_time = frame_start(frame) + 10.0 * group;
      shifts++;

      wait_until(edge_time - 16.0);
      for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
        int last;
        last = CHAIN_LENGTH[chain] - 1;
        if (shifts <= FLUSH) begin
          out_bits[chain][shifts] = scan_out[chain];
        end
        if (known[chain][last] && scan_out[chain] != model[chain][last]) begin
          out_errors[chain]++;
          report($sformatf("scan_out[%0d] is %0b before shift %0d, expected %0b", chain, scan_out[chain],
                           shifts, model[chain][last]));
        end
      end

      wait_until(edge_time + 1.0);
      for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
        if (shifts <= FLUSH) begin
          in_bits[chain][shifts] = scan_in[chain];
        end
        model[chain] = {model[chain][LONGEST-2:0], scan_in[chain]};
        known[chain] = {known[chain][LONGEST-2:0], 1'b1};
      end

      wait_until(edge_time + 8.0);
      read_flops();
      for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
        compare_flops(chain, $sformatf("after shift %0d", shifts));
      end

      wait_until(edge_time + 16.0);
      for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
        scan_in[chain] = next_bit(chain);
      end
    end
  endtask

  // Capture frames
  // Just before the pulse every flop must still hold what the shifts left, whatever the
  // dead frame did. The pulse must then load each flop's D, which becomes the state that
  // the unload is checked against.
  task automatic run_captures();
    int changed;
    for (int frame = 0; frame < frames; frame++) begin
      if (kind[frame] != CAPTURE) continue;

      wait_until(frame_start(frame) - 1.0);
      read_flops();
      changed = 0;
      for (int chain = 0; chain < 16; chain++) begin
        compare_flops(chain, $sformatf("before the capture in frame %0d", frame));
        captured[chain] = flop_d[chain];
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
          changed += int'(flop_d[chain][position] != model[chain][position]);
        end
      end
      $display("Capture in frame %0d changes %0d flops", frame, changed);

      wait_until(frame_start(frame) + 8.0);
      read_flops();
      for (int chain = 0; chain < 16; chain++) begin
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
          if (flop_q[chain][position] != captured[chain][position]) begin
            capture_errors[chain]++;
            report($sformatf("chain %0d position %0d captured %0b, its D was %0b", chain, position,
                             flop_q[chain][position], captured[chain][position]));
          end
        end
        model[chain] = captured[chain];
        known[chain] = '1;
      end
    end
  endtask

  task automatic drive_enable();
    for (int frame = 0; frame < frames; frame++) begin
      if (enable_delay[frame] < 0) continue;
      wait_until(frame_start(frame) + enable_delay[frame]);
      scan_enable = enable_value[frame];
    end
  endtask

  // Frame marker
  // scan_frame must toggle once for every group 0 pulse and hold through dead frames.
  task automatic check_frame_marker();
    bit expected = 1'b0;
    for (int frame = 1; frame + 1 < frames; frame++) begin
      if (kind[frame] != DEAD) begin
        expected = !expected;
      end
      wait_until(frame_start(frame) + 24.0);
      if (scan_frame !== expected) begin
        frame_errors++;
        report($sformatf("scan_frame is %0b in frame %0d, expected %0b", scan_frame, frame, expected));
      end
    end
  endtask

  // Group clock pulses
  // Group g must pulse 10g ns into every shift frame and at the start of every capture
  // frame, and never in a dead frame. The ring gate follows group 3.
  int pulses [5];
  int pulses_seen [5];
  int misplaced [5];

  function automatic void count_pulse(int gate);
    int frame;
    realtime offset;
    realtime expected;
    pulses[gate]++;
    frame = int'($floor(($realtime + 5.0) / 40.0));
    if (!planned || frame >= frames) return;
    offset = $realtime - frame_start(frame);
    expected = kind[frame] == SHIFT ? 10.0 * (gate < 4 ? gate : 3) : 0.0;
    if (kind[frame] == DEAD || offset < expected - 0.5 || offset > expected + 0.5) begin
      misplaced[gate]++;
      report($sformatf("%s pulses %0.1f ns into %s frame %0d", gate < 4 ? $sformatf("group %0d", gate) : "ring group",
                       offset, kind[frame].name(), frame));
    end
  endfunction

  always @(posedge dut.\u_clocking.u_core_group_gate_0.u_cell .GCLK) count_pulse(0);
  always @(posedge dut.\u_clocking.u_core_group_gate_1.u_cell .GCLK) count_pulse(1);
  always @(posedge dut.\u_clocking.u_core_group_gate_2.u_cell .GCLK) count_pulse(2);
  always @(posedge dut.\u_clocking.u_core_group_gate_3.u_cell .GCLK) count_pulse(3);
  always @(posedge dut.\u_clocking.u_ring_group_gate.u_cell .GCLK) count_pulse(4);

  int passed = 0;
  int failed = 0;

  // Tester processes, started once the plan is made
  int finished = 0;

  initial begin
    wait (planned);
    drive_enable();
    finished++;
  end

  initial begin
    wait (planned);
    run_group(0);
    finished++;
  end

  initial begin
    wait (planned);
    run_group(1);
    finished++;
  end

  initial begin
    wait (planned);
    run_group(2);
    finished++;
  end

  initial begin
    wait (planned);
    run_group(3);
    finished++;
  end

  initial begin
    wait (planned);
    run_captures();
    finished++;
  end

  initial begin
    wait (planned);
    check_frame_marker();
    finished++;
  end

  initial begin
    wait (planned);
    wait_until(frame_start(frames) - 1.0);
    pulses_seen = pulses;
    finished++;
  end

  function automatic void result(bit ok, string name);
    if (ok) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endfunction

  // Flush, then one capture entered mid-frame and left at a frame boundary, then one
  // entered at a boundary and left mid-frame
  localparam int UNLOAD = LONGEST + 8;

  initial begin
    int expected_pulses;

    plan(2 + FLUSH, 1'b1, 0);
    plan(2, 1'b0, 16);
    plan(2 + UNLOAD, 1'b1, 0);
    plan(2, 1'b0, 0);
    plan(2 + UNLOAD, 1'b1, 16);
    plan(2, 1'b1, -1);
    derive_kinds();

    for (int chain = 0; chain < 16; chain++) begin
      pattern[chain] = 16'hACE1 ^ 16'(chain * 16'h0F31);
      scan_in[chain] = next_bit(chain);
    end

    #2 test_mode = 1'b1;
    scan_enable = enable_value[0];

    planned = 1'b1;
    wait (finished == 8);

    // Lengths seen at scan_out during the flush
    // Before shift s the last flop holds the bit that shift s - L put in.
    for (int chain = 0; chain < 16; chain++) begin
      seen_length[chain] = 0;
      for (int length = 1; length <= FLUSH - 32 && seen_length[chain] == 0; length++) begin
        bit match;
        match = 1'b1;
        for (int shift = length + 1; shift <= FLUSH; shift++) begin
          if (out_bits[chain][shift] != in_bits[chain][shift - length]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          seen_length[chain] = length;
        end
      end
    end

    if (messages > 30) begin
      $display("%0d more mismatches not shown", messages - 30);
    end

    for (int chain = 0; chain < 16; chain++) begin
      result(seen_length[chain] == CHAIN_LENGTH[chain],
             $sformatf("chain %0d length: %0d seen at scan_out, %0d listed", chain, seen_length[chain],
                       CHAIN_LENGTH[chain]));
      result(flop_errors[chain] == 0,
             $sformatf("chain %0d order: every listed flop holds its bit after every shift (%0d mismatches)",
                       chain, flop_errors[chain]));
      result(out_errors[chain] == 0,
             $sformatf("chain %0d scan_out: flush and both unloads as expected (%0d mismatches)", chain,
                       out_errors[chain]));
      result(capture_errors[chain] == 0,
             $sformatf("chain %0d capture: every flop loaded its D (%0d mismatches)", chain,
                       capture_errors[chain]));
    end

    expected_pulses = 0;
    for (int frame = 0; frame < frames; frame++) begin
      if (kind[frame] != DEAD) expected_pulses++;
    end
    for (int group = 0; group < 5; group++) begin
      result(pulses_seen[group] == expected_pulses && misplaced[group] == 0,
             $sformatf("%s: %0d pulses, %0d shift and capture frames, %0d out of place", group < 4 ?
                       $sformatf("group %0d", group) : "ring group", pulses_seen[group], expected_pulses,
                       misplaced[group]));
    end
    result(frame_errors == 0, $sformatf("scan_frame toggles on every group 0 pulse (%0d mismatches)", frame_errors));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
