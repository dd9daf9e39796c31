// Control outputs of the block from an all-X start through both resets, functional mode
`timescale 1ns/1ps

module four_state_tb;

  // Ports
  // Every input but the clocks stays X until the testbench first drives it.
  logic           core_clk = 1'b0;
  logic           ring_clk = 1'b0;
  logic           test_clk;
  logic           core_rst_n;
  logic           ring_rst_n;
  logic           test_mode;
  logic           scan_enable;
  logic [15:0]    scan_in;
  wire  [15:0]    scan_out;
  wire            scan_frame;
  logic           rd_full0_req_valid;
  wire            rd_full0_req_ready;
  logic [6:0]     rd_full0_req_x;
  logic [6:0]     rd_full0_req_y;
  logic           rd_full0_release;
  wire            rd_full0_rsp_valid;
  wire  [191:0]   rd_full0_rsp_data;
  logic           rd_full1_req_valid;
  wire            rd_full1_req_ready;
  logic [6:0]     rd_full1_req_x;
  logic [6:0]     rd_full1_req_y;
  logic           rd_full1_release;
  wire            rd_full1_rsp_valid;
  wire  [191:0]   rd_full1_rsp_data;
  logic           rd_half_req_valid;
  wire            rd_half_req_ready;
  logic [6:0]     rd_half_req_x;
  logic [6:0]     rd_half_req_y;
  logic           rd_half_release;
  wire            rd_half_rsp_valid;
  wire  [63:0]    rd_half_rsp_data;
  logic           rd_quarter_req_valid;
  wire            rd_quarter_req_ready;
  logic [6:0]     rd_quarter_req_x;
  logic [6:0]     rd_quarter_req_y;
  logic           rd_quarter_release;
  wire            rd_quarter_rsp_valid;
  wire  [31:0]    rd_quarter_rsp_data;
  wire            rd_restart;
  logic           fill_tvalid;
  wire            fill_tready;
  logic [127:0]   fill_tdata;
  logic           fill_tlast;
  logic           fill_tuser;
  logic           recon_in_valid;
  logic [255:0]   recon_in_data;
  wire            recon_out_valid;
  wire  [255:0]   recon_out_data;
  logic           cfg_in_valid;
  logic [7:0]     cfg_in_data;
  wire            cfg_out_valid;
  wire  [7:0]     cfg_out_data;

  sws dut (.*);

  // Clocks
  always #3.75 core_clk = !core_clk;
  always #10 ring_clk = !ring_clk;

  // Control outputs
  localparam int CORE_OUTPUTS = 12;

  wire [CORE_OUTPUTS-1:0] core_controls = {
    rd_full0_req_ready, rd_full1_req_ready, rd_half_req_ready, rd_quarter_req_ready,
    rd_full0_rsp_valid, rd_full1_rsp_valid, rd_half_rsp_valid, rd_quarter_rsp_valid,
    rd_restart, fill_tready, scan_frame, recon_out_valid
  };

  string core_names [CORE_OUTPUTS] = '{
    "rd_full0_req_ready", "rd_full1_req_ready", "rd_half_req_ready", "rd_quarter_req_ready",
    "rd_full0_rsp_valid", "rd_full1_rsp_valid", "rd_half_rsp_valid", "rd_quarter_rsp_valid",
    "rd_restart", "fill_tready", "scan_frame", "recon_out_valid"
  };

  // First time at which each output was seen unknown, or -1
  realtime core_unknown [CORE_OUTPUTS];
  realtime ring_unknown = -1;
  realtime data_nonzero [4];
  realtime ready_in_reset = -1;
  int      core_samples = 0;
  int      ring_samples = 0;

  bit      checking = 1'b0;
  int      core_edges = 0;
  realtime core_release = 0;
  realtime ring_release = 0;

  always @(posedge core_clk) core_edges++;

  // Icarus gives $isunknown of a variable bit select as 1, so the test is spelled out.
  function automatic bit unknown(logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  // Core outputs are sampled mid-cycle. recon_out_valid has no reset and is known once
  // two core edges have passed with recon_in_valid driven; every other output from the
  // first core edge with both resets asserted.
  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if (unknown(core_controls[CORE_OUTPUTS - 1 - index]) && core_unknown[index] < 0) begin
          core_unknown[index] = $realtime;
        end
      end
      if (core_rst_n === 1'b0 && {rd_full0_req_ready, rd_full1_req_ready, rd_half_req_ready, rd_quarter_req_ready,
                                  fill_tready} !== '0 && ready_in_reset < 0) begin
        ready_in_reset = $realtime;
      end
      check_data(0, rd_full0_rsp_valid, |rd_full0_rsp_data);
      check_data(1, rd_full1_rsp_valid, |rd_full1_rsp_data);
      check_data(2, rd_half_rsp_valid, |rd_half_rsp_data);
      check_data(3, rd_quarter_rsp_valid, |rd_quarter_rsp_data);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if (unknown(cfg_out_valid) && ring_unknown < 0) begin
        ring_unknown = $realtime;
      end
    end
  end

  // rsp_data must be zero whenever rsp_valid is low
  function automatic void check_data(int port, logic valid, logic any_set);
    if (valid === 1'b0 && any_set !== 1'b0 && data_nonzero[port] < 0) begin
      data_nonzero[port] = $realtime;
    end
  endfunction

  int passed = 0;
  int failed = 0;

  function automatic void result(bit ok, string name);
    if (ok) begin
      passed++;
      $display("pass  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endfunction

  function automatic string when(realtime first, realtime released);
    if (first < 0) begin
      return "never unknown";
    end
    if (first < released) begin
      return $sformatf("unknown at %0.2f ns, in reset", first);
    end
    return $sformatf("unknown at %0.2f ns, after reset", first);
  endfunction

  function automatic string not_at(realtime first);
    string text;
    text = "";
    if (first >= 0) begin
      text = $sformatf(": not at %0.2f ns", first);
    end
    return text;
  endfunction

  string rsp_names [4] = '{"rd_full0", "rd_full1", "rd_half", "rd_quarter"};

  initial begin
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      core_unknown[index] = -1;
    end
    for (int port = 0; port < 4; port++) begin
      data_nonzero[port] = -1;
    end

    // Idle inputs and both resets
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    {rd_full0_req_valid, rd_full0_req_x, rd_full0_req_y, rd_full0_release} = '0;
    {rd_full1_req_valid, rd_full1_req_x, rd_full1_req_y, rd_full1_release} = '0;
    {rd_half_req_valid, rd_half_req_x, rd_half_req_y, rd_half_release} = '0;
    {rd_quarter_req_valid, rd_quarter_req_x, rd_quarter_req_y, rd_quarter_release} = '0;
    {fill_tvalid, fill_tdata, fill_tlast, fill_tuser} = '0;
    {recon_in_valid, recon_in_data} = '0;
    {cfg_in_valid, cfg_in_data} = '0;

    // Checks start after two core edges, and the ring's a ring cycle later
    wait (core_edges == 2);
    @(negedge core_clk);
    checking = 1'b1;

    // Release the resets apart, each away from its own clock edge
    repeat (8) @(posedge core_clk);
    #2 core_rst_n = 1'b1;
    core_release = $realtime;
    @(posedge ring_clk);
    #5 ring_rst_n = 1'b1;
    ring_release = $realtime;

    repeat (48) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;

    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      result(core_unknown[index] < 0, $sformatf("%s: %s", core_names[index], when(core_unknown[index], core_release)));
    end
    result(ring_unknown < 0, $sformatf("cfg_out_valid: %s", when(ring_unknown, ring_release)));
    for (int port = 0; port < 4; port++) begin
      result(data_nonzero[port] < 0,
             $sformatf("%s_rsp_data zero while rsp_valid is low%s", rsp_names[port], not_at(data_nonzero[port])));
    end
    result(ready_in_reset < 0,
           $sformatf("every req_ready and fill_tready low in the core reset%s", not_at(ready_in_reset)));
    result(core_samples > 50 && ring_samples > 15,
           $sformatf("%0d core and %0d ring cycles checked", core_samples, ring_samples));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
