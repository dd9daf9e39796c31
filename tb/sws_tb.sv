`timescale 1ns/1ps

// Random streams of the bench, so netlist runs see the same traffic as RTL runs
package sws_tb_pkg;

  class random_stream;
    int unsigned state;

    function new(int unsigned seed);
      state = seed == 0 ? 32'h1 : seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

endpackage

// Self-checking testbench of the search-window store
module sws_tb;

  import sws_ref_pkg::*;
  import sws_tb_pkg::*;
  import sws_tb_macro_pkg::*;

  // Command kinds of a port driver
  localparam int CMD_READ = 0;
  localparam int CMD_READ_RELEASE = 1;
  localparam int CMD_RELEASE = 2;
  localparam int CMD_IDLE = 3;
  localparam int CMD_BARRIER = 4;

  // Request tags
  localparam int TAG_NONE = -1;
  localparam int TAG_PROBE = -2;
  localparam int TAG_PAIR = 1000;

  localparam int MAX_ERRORS = 25;
  localparam int RESTART_RISE_EDGES = 8;
  localparam int READY_RISE_EDGES = 4;
  localparam int RING_DEAD_EDGES = 2;

  typedef struct {
    int kind;
    int x;
    int y;
    int tag;
    int count;
  } port_command_t;

  typedef struct {
    int unsigned serial;
    int          row;
    bit          last;
    bit          user;
    int          gap;
  } beat_t;

  typedef struct {
    bit           valid;
    logic [255:0] data;
  } recon_beat_t;

  // Run settings
  real         core_period;
  real         ring_period;
  real         test_period;
  string       test_name;
  int unsigned seed;
  int          error_count;
  bit          trace;
  bit          finished;

  // Clocks and resets
  logic core_clk;
  logic ring_clk;
  logic test_clk;
  // The resets start high, so that the power-on reset is an edge that reaches every flop
  // however the simulator initializes them
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  event core_sample;
  event ring_sample;
  longint core_edge;

  // Design ports
  logic         req_valid [PORT_COUNT];
  logic         req_ready [PORT_COUNT];
  logic [6:0]   req_x [PORT_COUNT];
  logic [6:0]   req_y [PORT_COUNT];
  logic         release_pulse [PORT_COUNT];
  logic         rsp_valid [PORT_COUNT];
  logic [191:0] rsp_data [PORT_COUNT];
  logic [63:0]  half_rsp_data;
  logic [31:0]  quarter_rsp_data;
  logic         rd_restart;
  logic         fill_tvalid;
  logic         fill_tready;
  logic [127:0] fill_tdata;
  logic         fill_tlast;
  logic         fill_tuser;
  logic         recon_in_valid;
  logic [255:0] recon_in_data;
  logic         recon_out_valid;
  logic [255:0] recon_out_data;
  logic         cfg_in_valid;
  logic [7:0]   cfg_in_data;
  logic         cfg_out_valid;
  logic [7:0]   cfg_out_data;
  logic         test_mode;
  logic         scan_enable;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         scan_frame;

  sws dut (
    .core_clk             (core_clk),
    .ring_clk             (ring_clk),
    .test_clk             (test_clk),
    .core_rst_n           (core_rst_n),
    .ring_rst_n           (ring_rst_n),
    .test_mode            (test_mode),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .scan_frame           (scan_frame),
    .rd_full0_req_valid   (req_valid[0]),
    .rd_full0_req_ready   (req_ready[0]),
    .rd_full0_req_x       (req_x[0]),
    .rd_full0_req_y       (req_y[0]),
    .rd_full0_release     (release_pulse[0]),
    .rd_full0_rsp_valid   (rsp_valid[0]),
    .rd_full0_rsp_data    (rsp_data[0]),
    .rd_full1_req_valid   (req_valid[1]),
    .rd_full1_req_ready   (req_ready[1]),
    .rd_full1_req_x       (req_x[1]),
    .rd_full1_req_y       (req_y[1]),
    .rd_full1_release     (release_pulse[1]),
    .rd_full1_rsp_valid   (rsp_valid[1]),
    .rd_full1_rsp_data    (rsp_data[1]),
    .rd_half_req_valid    (req_valid[2]),
    .rd_half_req_ready    (req_ready[2]),
    .rd_half_req_x        (req_x[2]),
    .rd_half_req_y        (req_y[2]),
    .rd_half_release      (release_pulse[2]),
    .rd_half_rsp_valid    (rsp_valid[2]),
    .rd_half_rsp_data     (half_rsp_data),
    .rd_quarter_req_valid (req_valid[3]),
    .rd_quarter_req_ready (req_ready[3]),
    .rd_quarter_req_x     (req_x[3]),
    .rd_quarter_req_y     (req_y[3]),
    .rd_quarter_release   (release_pulse[3]),
    .rd_quarter_rsp_valid (rsp_valid[3]),
    .rd_quarter_rsp_data  (quarter_rsp_data),
    .rd_restart           (rd_restart),
    .fill_tvalid          (fill_tvalid),
    .fill_tready          (fill_tready),
    .fill_tdata           (fill_tdata),
    .fill_tlast           (fill_tlast),
    .fill_tuser           (fill_tuser),
    .recon_in_valid       (recon_in_valid),
    .recon_in_data        (recon_in_data),
    .recon_out_valid      (recon_out_valid),
    .recon_out_data       (recon_out_data),
    .cfg_in_valid         (cfg_in_valid),
    .cfg_in_data          (cfg_in_data),
    .cfg_out_valid        (cfg_out_valid),
    .cfg_out_data         (cfg_out_data)
  );

  assign rsp_data[2] = {128'b0, half_rsp_data};
  assign rsp_data[3] = {160'b0, quarter_rsp_data};

  sws_model model = new();

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS) $display("ERROR at %0t ps (core edge %0d): %s", $time, core_edge, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t ps] %s", $time, message);
  endfunction

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in test %s)", error_count, test_name);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Random numbers

  random_stream bench_random;

  function automatic int random_below(int limit);
    return bench_random.below(limit);
  endfunction

  function automatic logic [255:0] random_wide();
    return bench_random.wide();
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  // A stopped core clock skips whole periods, so its edges stay on the same grid
  bit core_clock_stopped;

  initial begin : core_clock
    bit pulse;
    core_clk = 1'b0;
    #1;
    forever begin
      #(core_period / 2.0 - 0.05);
      pulse = !core_clock_stopped;
      if (pulse) ->core_sample;
      #0.05;
      if (pulse) core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // The ring clock starts off the core grid, so their edges never meet
  initial begin : ring_clock
    ring_clk = 1'b0;
    #4.3;
    forever begin
      #(ring_period / 2.0 - 0.05);
      ->ring_sample;
      #0.05;
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
    end
  end

  // A stopped test clock stays low and keeps its grid
  bit test_clock_stopped;

  initial begin : test_clock
    test_clk = 1'b0;
    #2.1;
    forever begin
      #(test_period / 2.0);
      test_clk = !test_clk && !test_clock_stopped;
    end
  end

  // ---------------------------------------------------------------------------
  // Shared observation state

  bit     checks_armed;
  bit     ring_checks_armed;
  int     core_live_edges;
  int     ring_live_edges;
  bit     restart_rise_allowed;
  longint restart_begin_edge;
  longint restart_end_edge;
  int     restart_generation;
  bit     last_model_restart;
  realtime restart_changed_time;
  int     progress_limit [PORT_COUNT];
  int     offer_age [PORT_COUNT];
  longint accept_count [PORT_COUNT];
  longint response_count [PORT_COUNT];
  longint beats_accepted;
  longint last_latency [PORT_COUNT];
  longint probe_edge [PORT_COUNT];
  longint mb_done_edge [PORT_COUNT][256];
  longint tag_latency [PORT_COUNT][256];
  int     expect_latency [PORT_COUNT];
  longint ready_rise_edge [PORT_COUNT + 1];
  longint column_first_edge;
  longint column_complete_edge;
  longint column_first_accepts [PORT_COUNT];
  longint column_complete_accepts [PORT_COUNT];
  longint column_start_edge [STORE_COLUMNS];
  longint column_end_edge [STORE_COLUMNS];
  longint last_response_edge [PORT_COUNT];
  bit     log_responses;
  int     logged_port [$];
  longint logged_edge [$];
  bit     logged_zero [$];
  longint logged_beat_edge [$];
  bit     record_readiness;
  bit     bist_may_hold;
  longint bist_release_edge;
  realtime readiness_times [$];

  // ---------------------------------------------------------------------------
  // Core-side monitor: scoreboard, window and restart checks

  always @(core_sample) begin
    core_edge++;
    if (!finished) core_monitor();
  end

  function automatic void check_quiet_outputs(string when);
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (req_ready[p] !== 1'b0) fail($sformatf("%s req_ready is %b %s", port_name(p), req_ready[p], when));
      if (rsp_valid[p] !== 1'b0) fail($sformatf("%s rsp_valid is %b %s", port_name(p), rsp_valid[p], when));
    end
    if (fill_tready !== 1'b0) fail($sformatf("fill_tready is %b %s", fill_tready, when));
  endfunction

  function automatic void handle_response(int p);
    request_t request;
    string message;
    longint latency;
    message = model.check_response(p, rsp_data[p], request);
    response_count[p]++;
    last_response_edge[p] = core_edge;
    if (log_responses) begin
      logged_port.push_back(p);
      logged_edge.push_back(core_edge);
      logged_zero.push_back(rsp_data[p] == '0);
    end
    latency = core_edge - request.accept_edge;
    if (message != "") begin
      fail($sformatf("%s response: %s (accepted at edge %0d, answered at edge %0d)", port_name(p), message,
                     request.accept_edge, core_edge));
      return;
    end
    last_latency[p] = latency;
    if (expect_latency[p] > 0 && latency != expect_latency[p]) begin
      fail($sformatf("%s latency %0d where %0d is due", port_name(p), latency, expect_latency[p]));
    end
    if (request.tag >= 0 && request.tag < 256) mb_done_edge[p][request.tag] = core_edge;
    if (request.tag == TAG_PROBE) probe_edge[p] = core_edge;
    if (request.tag >= TAG_PAIR && request.tag < TAG_PAIR + 256) tag_latency[p][request.tag - TAG_PAIR] = latency;
  endfunction

  function automatic void core_monitor();
    int outcome;
    bit any_ready;

    // Reset and the two edges of the synchronizer
    if (core_rst_n !== 1'b1) begin
      core_live_edges = 0;
      if (checks_armed) check_quiet_outputs("during core reset");
      return;
    end
    core_live_edges++;
    if (!checks_armed) return;
    if (core_live_edges <= 2) begin
      check_quiet_outputs($sformatf("at core edge %0d after reset", core_live_edges));
      if (model.restart) restart_begin_edge = core_edge;
      return;
    end
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (req_ready[p] === 1'b1 && ready_rise_edge[p] < 0) ready_rise_edge[p] = core_live_edges;
    end
    if (fill_tready === 1'b1 && ready_rise_edge[PORT_COUNT] < 0) ready_rise_edge[PORT_COUNT] = core_live_edges;

    // A port with at most one request in flight has room in its queue
    if (core_live_edges > READY_RISE_EDGES && !bist_may_hold && core_edge > bist_release_edge) begin
      for (int p = 0; p < PORT_COUNT; p++) begin
        if (model.pending[p].size() <= 1 && req_ready[p] !== 1'b1) begin
          fail($sformatf("%s req_ready is %b with %0d requests in flight", port_name(p), req_ready[p], model.pending[p].size()));
        end
      end
    end
    if (scan_frame !== 1'b0) fail("scan_frame is not low outside test mode");

    // Responses
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (rsp_valid[p] === 1'b1) begin
        handle_response(p);
      end else begin
        if (rsp_valid[p] !== 1'b0) fail($sformatf("%s rsp_valid is %b", port_name(p), rsp_valid[p]));
        if (rsp_data[p] !== '0) fail($sformatf("%s rsp_data is %h while rsp_valid is low", port_name(p), rsp_data[p]));
      end
    end

    // Window restart
    if (rd_restart !== 1'b1 && model.restart_tail > 0) begin
      fail("rd_restart fell at the edge that took the row-start beat");
    end else if (rd_restart === 1'b1 && !model.ports_in_restart()) begin
      if (restart_rise_allowed) begin
        restart_rise_allowed = 1'b0;
        model.enter_restart();
        restart_begin_edge = core_edge;
        restart_began();
      end else begin
        fail($sformatf("rd_restart is high outside a window restart (the last one ended at edge %0d)", restart_end_edge));
      end
    end else if (rd_restart !== 1'b1 && model.restart && core_edge - restart_begin_edge > RESTART_RISE_EDGES) begin
      fail($sformatf("rd_restart is %b during a window restart that began at edge %0d", rd_restart, restart_begin_edge));
      restart_begin_edge = core_edge;
    end

    // A full window takes no first beat
    if (fill_tready === 1'b1 && model.window_full()) begin
      fail($sformatf("fill_tready is high with %0d columns live and no slot free", model.live_slots()));
    end

    // Readiness record for the BIST run
    any_ready = fill_tready === 1'b1;
    for (int p = 0; p < PORT_COUNT; p++) any_ready |= req_ready[p] === 1'b1;
    if (record_readiness && any_ready) readiness_times.push_back($realtime);

    // Requests, then releases of the same edge
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (req_valid[p] && req_ready[p] === 1'b1) begin
        model.accept(p, req_x[p], req_y[p], rd_restart === 1'b1, drive_tag[p], core_edge);
        if (trace) note($sformatf("%s accepts x %0d y %0d at base %0d", port_name(p), req_x[p], req_y[p], model.base[p]));
        accept_count[p]++;
        offer_age[p] = 0;
      end else if (req_valid[p]) begin
        offer_age[p]++;
        if (offer_age[p] == progress_limit[p]) fail($sformatf("%s request waited %0d cycles to be taken", port_name(p), progress_limit[p]));
      end
      if (model.pending[p].size() > 0 && core_edge - model.pending[p][0].accept_edge == progress_limit[p]) begin
        fail($sformatf("%s response overdue by %0d cycles", port_name(p), progress_limit[p]));
      end
    end
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (release_pulse[p]) begin
        outcome = model.release_port(p);
        if (trace) note($sformatf("%s release, outcome %0d, base %0d", port_name(p), outcome, model.base[p]));
      end
    end

    // Fill beat
    if (fill_tvalid && fill_tready === 1'b1) begin
      beats_accepted++;
      if (log_responses) logged_beat_edge.push_back(core_edge);
      outcome = model.fill_beat(fill_tdata, fill_tlast, fill_tuser);
        if (trace && (outcome & ~FILL_TAKEN)) note($sformatf("fill beat outcome %0d, received %0d", outcome, model.received));
      if (outcome & FILL_FIRST) begin
        column_first_edge = core_edge;
        column_start_edge[model.received % STORE_COLUMNS] = core_edge;
        for (int p = 0; p < PORT_COUNT; p++) column_first_accepts[p] = accept_count[p];
      end
      if (outcome & FILL_COMPLETE) begin
        column_complete_edge = core_edge;
        column_end_edge[(model.received - 1) % STORE_COLUMNS] = core_edge;
        for (int p = 0; p < PORT_COUNT; p++) column_complete_accepts[p] = accept_count[p];
      end
      if (outcome & FILL_RESTART_END) begin
        restart_end_edge = core_edge;
        restart_generation++;
      end
      if (outcome & (FILL_SHORT | FILL_LONG)) begin
        restart_begin_edge = core_edge;
        restart_began();
      end
    end

    model.end_of_edge();
    if (model.restart != last_model_restart) begin
      last_model_restart = model.restart;
      restart_changed_time = $realtime;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // SRAM macro pins

  localparam int MACRO_COUNT = 14;

  always @(core_sample) begin
    if (!finished) macro_monitor();
  end

  // Findings from before the power-on reset has acted are dropped, since the pin registers of a
  // netlist start from random values. A_BIST_EN rises and falls on every macro at the same edge.
  function automatic void macro_monitor();
    string high_names;
    string low_names;
    int    high_count;

    if (!checks_armed) begin
      macro_faults.delete();
      return;
    end
    while (macro_faults.size() > 0) fail(macro_faults.pop_front());
    if (macro_bist_enable.num() != MACRO_COUNT) begin
      fail($sformatf("%0d of %0d SRAM macros carry the pin checks", macro_bist_enable.num(), MACRO_COUNT));
      return;
    end

    high_names = "";
    low_names = "";
    high_count = 0;
    foreach (macro_bist_enable[name]) begin
      if (macro_bist_enable[name]) begin
        high_count++;
        high_names = {high_names, " ", name};
      end else begin
        low_names = {low_names, " ", name};
      end
    end
    if (high_count != 0 && high_count != MACRO_COUNT) begin
      fail($sformatf("A_BIST_EN is high at %0d of %0d macros, %s", high_count, MACRO_COUNT,
                     2 * high_count <= MACRO_COUNT ? {"high at", high_names} : {"low at", low_names}));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Port drivers and search engines

  port_command_t port_queue [PORT_COUNT][$];
  int            drive_tag [PORT_COUNT];
  int            barrier_arrivals [64];
  longint        barrier_complete_edge [64];
  bit            barrier_arrived [PORT_COUNT];

  bit          engine_on [PORT_COUNT];
  int          engine_reads [PORT_COUNT];
  int          engine_row_mbs;
  int          engine_habit [PORT_COUNT];
  int          engine_stop [PORT_COUNT];
  int          engine_hold [PORT_COUNT];
  int          engine_pause [PORT_COUNT];
  bit          engine_probe [PORT_COUNT];
  bit          engine_first_col8 [PORT_COUNT];
  bit          engine_restart_reads [PORT_COUNT];
  int          engine_mb [PORT_COUNT];
  int          engine_base [PORT_COUNT];
  int          engine_total [PORT_COUNT];
  int          engine_read [PORT_COUNT];
  int          engine_strip_left [PORT_COUNT];
  int          engine_strip_x [PORT_COUNT];
  int          engine_strip_y [PORT_COUNT];
  int          engine_strips [PORT_COUNT];
  int          engine_generation [PORT_COUNT];
  bit          engine_probe_due [PORT_COUNT];
  random_stream engine_random [PORT_COUNT];

  function automatic void push_command(int p, int kind, int x = 0, int y = 0, int tag = TAG_NONE, int count = 1);
    port_command_t command;
    command.kind = kind;
    command.x = x;
    command.y = y;
    command.tag = tag;
    command.count = count;
    port_queue[p].push_back(command);
  endfunction

  function automatic void port_read(int p, int x, int y, int tag = TAG_NONE);
    push_command(p, CMD_READ, x, y, tag);
  endfunction

  function automatic void port_release(int p, int count = 1);
    for (int i = 0; i < count; i++) push_command(p, CMD_RELEASE);
  endfunction

  function automatic void port_idle(int p, int cycles);
    if (cycles > 0) push_command(p, CMD_IDLE, 0, 0, TAG_NONE, cycles);
  endfunction

  // Drops queued commands but keeps the request on the wires
  function automatic void port_flush(int p);
    port_command_t front;
    bit keep;
    keep = req_valid[p] && port_queue[p].size() > 0;
    if (keep) front = port_queue[p][0];
    port_queue[p].delete();
    if (keep) port_queue[p].push_back(front);
  endfunction

  function automatic int engine_below(int p, int limit);
    return engine_random[p].below(limit);
  endfunction

  function automatic void engine_reset_row(int p);
    engine_mb[p] = 0;
    engine_read[p] = 0;
    engine_strip_left[p] = 0;
    engine_probe_due[p] = engine_probe[p];
  endfunction

  // Next command of a search engine: strips of consecutive rows, one release a macroblock
  function automatic void engine_step(int p);
    int width;
    int strip_length;
    int x;
    int y;
    int tag;
    bit last;
    if (engine_generation[p] != restart_generation) begin
      engine_generation[p] = restart_generation;
      engine_reset_row(p);
      engine_base[p] = 0;
    end
    if (model.restart) begin
      if (engine_restart_reads[p] && engine_below(p, 4) == 0) port_read(p, engine_below(p, x_limit(p) + 1), engine_below(p, y_limit(p) + 1));
      else port_idle(p, 3);
      return;
    end
    if (engine_stop[p] >= 0 && engine_base[p] >= engine_stop[p]) return;

    width = level_width(port_level(p));
    strip_length = (p == PORT_QUARTER) ? 4 : 8;
    tag = TAG_NONE;
    if (engine_read[p] == 0 && engine_probe_due[p]) begin
      engine_probe_due[p] = 1'b0;
      x = x_limit(p);
      y = (p == PORT_FULL1) ? 1 : 0;
      tag = TAG_PROBE;
    end else if (engine_read[p] == 0 && engine_first_col8[p]) begin
      x = x_limit(p);
      y = engine_below(p, y_limit(p) + 1);
    end else begin
      if (engine_strip_left[p] == 0) begin
        engine_strips[p]++;
        x = (engine_strips[p] % width) + width * engine_below(p, WINDOW_COLUMNS);
        while (x > x_limit(p)) x -= width;
        engine_strip_x[p] = x;
        engine_strip_y[p] = engine_below(p, y_limit(p) + 2 - strip_length);
        engine_strip_left[p] = strip_length;
      end
      x = engine_strip_x[p];
      y = engine_strip_y[p];
      engine_strip_y[p]++;
      engine_strip_left[p]--;
    end
    last = engine_read[p] == engine_reads[p] - 1;
    if (last) tag = engine_total[p] < 256 ? engine_total[p] : TAG_NONE;
    push_command(p, (last && engine_habit[p] == 0) ? CMD_READ_RELEASE : CMD_READ, x, y, tag);
    engine_read[p]++;
    if (last) begin
      if (engine_habit[p] != 0) port_release(p);
      engine_base[p]++;
      if (engine_mb[p] == engine_row_mbs - 1) begin
        port_release(p, WINDOW_COLUMNS - 1);
        engine_base[p] += WINDOW_COLUMNS - 1;
        engine_mb[p] = 0;
      end else begin
        engine_mb[p]++;
      end
      engine_total[p]++;
      engine_read[p] = 0;
      port_idle(p, engine_hold[p]);
    end else if (engine_pause[p] > 0 && engine_below(p, 100) < engine_pause[p] && engine_strip_left[p] == 0) begin
      port_idle(p, 1 + engine_below(p, 40));
    end
  endfunction

  // One driver per port; a command is taken from the queue once its request is accepted
  for (genvar gp = 0; gp < PORT_COUNT; gp++) begin : port_driver
    initial begin
      port_command_t command;
      int idle_left;
      bit moved;
      idle_left = 0;
      req_valid[gp] = 1'b0;
      req_x[gp] = '0;
      req_y[gp] = '0;
      release_pulse[gp] = 1'b0;
      forever begin
        @(core_sample);
        if (req_valid[gp] && req_ready[gp] === 1'b1 && core_rst_n === 1'b1 && core_live_edges > 2) begin
          if (port_queue[gp].size() > 0) void'(port_queue[gp].pop_front());
        end
        @(posedge core_clk);
        #(core_period * 0.2);
        release_pulse[gp] = 1'b0;
        req_valid[gp] = 1'b0;
        if (idle_left > 0) begin
          idle_left--;
          continue;
        end
        if (port_queue[gp].size() == 0 && engine_on[gp]) engine_step(gp);
        moved = 1'b1;
        while (moved && port_queue[gp].size() > 0 && port_queue[gp][0].kind == CMD_BARRIER) begin
          moved = 1'b0;
          // Every participant leaves on the cycle after the last one arrived
          if (!barrier_arrived[gp]) begin
            barrier_arrived[gp] = 1'b1;
            barrier_arrivals[port_queue[gp][0].x]++;
            if (barrier_arrivals[port_queue[gp][0].x] >= port_queue[gp][0].count) barrier_complete_edge[port_queue[gp][0].x] = core_edge;
          end else if (barrier_arrivals[port_queue[gp][0].x] >= port_queue[gp][0].count &&
                       core_edge > barrier_complete_edge[port_queue[gp][0].x]) begin
            barrier_arrived[gp] = 1'b0;
            void'(port_queue[gp].pop_front());
            moved = 1'b1;
          end
        end
        if (port_queue[gp].size() == 0) continue;
        command = port_queue[gp][0];
        case (command.kind)
          CMD_IDLE: begin
            void'(port_queue[gp].pop_front());
            idle_left = command.count - 1;
          end
          CMD_RELEASE: begin
            void'(port_queue[gp].pop_front());
            release_pulse[gp] = 1'b1;
          end
          CMD_READ, CMD_READ_RELEASE: begin
            req_valid[gp] = 1'b1;
            req_x[gp] = 7'(command.x);
            req_y[gp] = 7'(command.y);
            drive_tag[gp] = command.tag;
            // req_ready is a register, so when it is high now the request is taken at the next edge
            if (command.kind == CMD_READ_RELEASE && req_ready[gp] === 1'b1) release_pulse[gp] = 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  function automatic void barrier(int id, int ports_mask);
    int count;
    count = $countones(ports_mask);
    barrier_arrivals[id] = 0;
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (ports_mask[p]) push_command(p, CMD_BARRIER, id, 0, TAG_NONE, count);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Fill driver and column source

  beat_t       fill_queue [$];
  int unsigned fill_serial;
  bit          fill_auto;
  int          fill_row_columns;
  int          fill_gap_percent;
  int          fill_column_in_row;
  bit          fill_new_row;
  bit          fill_hold;
  longint      beats_pushed;

  function automatic int unsigned new_serial();
    fill_serial++;
    return fill_serial;
  endfunction

  // Beats first to first+count-1 of a column of beats beats, tlast on beat last_at
  function automatic void fill_part(int unsigned serial, int first, int count, int beats, bit user, int last_at);
    beat_t beat;
    for (int row = first; row < first + count && row < beats; row++) begin
      beat.serial = serial;
      beat.row = row % COLUMN_ROWS;
      beat.last = row == last_at;
      beat.user = user && row == 0;
      beat.gap = (fill_gap_percent > 0 && random_below(100) < fill_gap_percent) ? 1 + random_below(4) : 0;
      fill_queue.push_back(beat);
      beats_pushed++;
    end
  endfunction

  function automatic void fill_column(bit user = 1'b0, int beats = COLUMN_ROWS, int last_at = -1);
    fill_part(new_serial(), 0, beats, beats, user, last_at < 0 ? beats - 1 : last_at);
  endfunction

  function automatic void fill_row_start(int columns);
    for (int c = 0; c < columns; c++) fill_column(c == 0);
  endfunction

  function automatic void fill_auto_step();
    bit user;
    if (fill_new_row) begin
      fill_new_row = 1'b0;
      fill_column_in_row = 0;
    end
    user = fill_column_in_row == 0;
    fill_column(user);
    fill_column_in_row++;
    if (fill_column_in_row == fill_row_columns) fill_column_in_row = 0;
  endfunction

  // Lets the present column finish while a slot is free, then drops the rest
  task automatic fill_stop(int limit);
    int cycles;
    fill_auto = 1'b0;
    cycles = 0;
    while (fill_queue.size() > 0 && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    fill_flush();
  endtask

  function automatic void fill_flush();
    if (fill_queue.size() > 0 && fill_tvalid) begin
      beat_t front;
      front = fill_queue[0];
      fill_queue.delete();
      fill_queue.push_back(front);
    end else begin
      fill_queue.delete();
    end
  endfunction

  initial begin : fill_driver
    int gap_left;
    gap_left = 0;
    fill_tvalid = 1'b0;
    fill_tdata = '0;
    fill_tlast = 1'b0;
    fill_tuser = 1'b0;
    forever begin
      @(core_sample);
      if (fill_tvalid && fill_tready === 1'b1 && core_rst_n === 1'b1 && core_live_edges > 2) begin
        if (fill_queue.size() > 0) void'(fill_queue.pop_front());
      end
      @(posedge core_clk);
      #(core_period * 0.2);
      fill_tvalid = 1'b0;
      if (gap_left > 0) begin
        gap_left--;
        continue;
      end
      if (fill_queue.size() == 0 && fill_auto) fill_auto_step();
      if (fill_queue.size() == 0 || fill_hold) continue;
      if (fill_queue[0].gap > 0) begin
        gap_left = fill_queue[0].gap - 1;
        fill_queue[0].gap = 0;
        continue;
      end
      fill_tvalid = 1'b1;
      fill_tdata = pattern_beat(fill_queue[0].serial, fill_queue[0].row);
      fill_tlast = fill_queue[0].last;
      fill_tuser = fill_queue[0].user;
    end
  end

  // Engines give up their macroblock and the source starts a new row
  function automatic void restart_began();
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (engine_on[p]) port_flush(p);
    end
    if (fill_auto) fill_new_row = 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Reconstruction bus

  recon_beat_t recon_queue [$];
  int          recon_percent;
  longint      recon_edges;
  bit          recon_history_valid [3];
  logic [255:0] recon_history_data [3];
  logic [255:0] recon_last_data;
  bit          recon_have_last;
  longint      recon_beats_in;
  longint      recon_beats_out;

  initial begin : recon_driver
    recon_in_valid = 1'b0;
    recon_in_data = '0;
    forever begin
      @(posedge core_clk);
      #(core_period * 0.2);
      if (recon_queue.size() > 0) begin
        recon_beat_t beat;
        beat = recon_queue.pop_front();
        recon_in_valid = beat.valid;
        if (beat.valid) recon_in_data = beat.data;
      end else if (recon_percent > 0 && random_below(100) < recon_percent) begin
        recon_in_valid = 1'b1;
        recon_in_data = random_wide();
      end else begin
        recon_in_valid = 1'b0;
      end
    end
  end

  // The bus has no reset: its output is the input two cycles later from the third edge on
  always @(core_sample) begin
    recon_edges++;
    if (recon_edges >= 3 && !finished) begin
      if (recon_out_valid !== recon_history_valid[1]) begin
        fail($sformatf("recon_out_valid is %b, two cycles after recon_in_valid %b", recon_out_valid, recon_history_valid[1]));
      end else if (recon_history_valid[1]) begin
        recon_beats_out++;
        if (recon_out_data !== recon_history_data[1]) fail("recon_out_data is not the beat of two cycles before");
        recon_last_data = recon_history_data[1];
        recon_have_last = 1'b1;
      end else if (recon_have_last && recon_out_data !== recon_last_data) begin
        fail("recon_out_data did not hold the last beat");
      end
    end
    recon_history_valid[1] = recon_history_valid[0];
    recon_history_data[1] = recon_history_data[0];
    recon_history_valid[0] = recon_in_valid === 1'b1;
    recon_history_data[0] = recon_in_data;
    if (recon_in_valid === 1'b1) recon_beats_in++;
  end

  function automatic void recon_single_beats(int count, int max_gap);
    recon_beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat.valid = 1'b1;
      beat.data = random_wide();
      recon_queue.push_back(beat);
      beat.valid = 1'b0;
      for (int g = 0; g < 1 + random_below(max_gap); g++) recon_queue.push_back(beat);
    end
  endfunction

  function automatic void recon_burst(int count);
    recon_beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat.valid = 1'b1;
      beat.data = random_wide();
      recon_queue.push_back(beat);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Register ring: monitor of the node and packet driver

  logic [7:0] shadow_scratch;
  logic [7:0] shadow_bist_ctrl;
  logic [7:0] shadow_err_ctrl;
  bit         ring_lock;
  logic [7:0] ring_out_bytes [$];
  bit         ring_previous_valid;
  logic [7:0] ring_previous_byte;
  int         ring_previous_index;
  int         ring_count;
  logic [7:0] ring_command;
  logic [7:0] ring_address;
  bit         ring_serve;

  function automatic void shadow_defaults();
    shadow_scratch = 8'h00;
    shadow_bist_ctrl = 8'h00;
    shadow_err_ctrl = 8'h00;
  endfunction

  function automatic void shadow_write(logic [7:0] address, logic [7:0] data);
    case (address)
      REG_SCRATCH: shadow_scratch = data;
      REG_BIST_CTRL: shadow_bist_ctrl = data & 8'h03;
      REG_ERR_CTRL: shadow_err_ctrl = data & 8'h01;
      default: ;
    endcase
  endfunction

  always @(ring_sample) begin
    if (!finished) ring_monitor();
  end

  function automatic void ring_monitor();
    logic [7:0] expected;
    int index;

    if (ring_rst_n !== 1'b1) begin
      ring_live_edges = 0;
      if (ring_checks_armed && cfg_out_valid !== 1'b0) fail($sformatf("cfg_out_valid is %b during ring reset", cfg_out_valid));
      ring_previous_valid = 1'b0;
      ring_count = 0;
      return;
    end
    ring_live_edges++;
    if (ring_live_edges <= RING_DEAD_EDGES) begin
      if (ring_checks_armed && cfg_out_valid !== 1'b0) fail($sformatf("cfg_out_valid is %b at ring edge %0d after reset", cfg_out_valid, ring_live_edges));
      ring_previous_valid = 1'b0;
      ring_count = 0;
      return;
    end
    if (!ring_checks_armed) return;

    // Byte taken at the previous edge leaves now
    if (cfg_out_valid !== ring_previous_valid) begin
      fail($sformatf("cfg_out_valid is %b one ring cycle after cfg_in_valid %b", cfg_out_valid, ring_previous_valid));
    end else if (ring_previous_valid) begin
      case (ring_previous_index)
        0: expected = ring_previous_byte | ((cfg_in_valid === 1'b1 && ring_count % 4 == 1 && cfg_in_data == 8'h00 && !ring_previous_byte[7]) ? 8'h80 : 8'h00);
        1: expected = ring_previous_byte - 8'h01;
        default: expected = ring_previous_byte;
      endcase
      if (ring_previous_index == 3 && ring_serve && ring_command == RING_READ) begin
        ring_out_bytes.push_back(cfg_out_data);
      end else begin
        if (cfg_out_data !== expected) fail($sformatf("ring byte %0d left as %h, %h expected", ring_previous_index, cfg_out_data, expected));
        ring_out_bytes.push_back(cfg_out_data);
      end
    end

    // Byte taken now
    if (cfg_in_valid === 1'b1) begin
      if (trace && ring_count == 0) note($sformatf("ring packet starts at live ring edge %0d", ring_live_edges));
      index = ring_count % 4;
      ring_count++;
      case (index)
        0: ring_command = cfg_in_data;
        1: ring_serve = cfg_in_data == 8'h00 && !ring_command[7];
        2: ring_address = cfg_in_data;
        default: if (ring_serve && ring_command == RING_WRITE) shadow_write(ring_address, cfg_in_data);
      endcase
      ring_previous_valid = 1'b1;
      ring_previous_byte = cfg_in_data;
      ring_previous_index = index;
    end else begin
      ring_previous_valid = 1'b0;
      ring_count = 0;
    end
  endfunction

  task automatic ring_acquire();
    while (ring_lock) @(posedge ring_clk);
    ring_lock = 1'b1;
  endtask

  // Sends bytes on consecutive ring cycles and returns what the node passes on.
  // One process drives every packet, which keeps each caller's code small.
  logic [7:0] ring_job [$];
  logic [7:0] ring_job_result [$];
  bit         ring_job_pending;

  task automatic ring_transfer(input logic [7:0] bytes [$], output logic [7:0] received [$]);
    ring_acquire();
    ring_job = bytes;
    ring_job_pending = 1'b1;
    wait (!ring_job_pending);
    received = ring_job_result;
    ring_lock = 1'b0;
  endtask

  initial begin : ring_driver
    int wait_cycles;
    ring_job_pending = 1'b0;
    forever begin
      wait (ring_job_pending);
      ring_out_bytes.delete();
      foreach (ring_job[i]) begin
        @(posedge ring_clk);
        #(ring_period * 0.1);
        cfg_in_valid = 1'b1;
        cfg_in_data = ring_job[i];
      end
      @(posedge ring_clk);
      #(ring_period * 0.1);
      cfg_in_valid = 1'b0;
      cfg_in_data = '0;
      wait_cycles = 0;
      while (ring_out_bytes.size() < ring_job.size() && wait_cycles < 8) begin
        @(posedge ring_clk);
        wait_cycles++;
      end
      if (ring_out_bytes.size() < ring_job.size()) fail($sformatf("ring passed on %0d of %0d bytes", ring_out_bytes.size(), ring_job.size()));
      ring_job_result = ring_out_bytes;
      ring_job_pending = 1'b0;
    end
  end

  task automatic ring_packet(input logic [7:0] command, input logic [7:0] hop, input logic [7:0] address,
                             input logic [7:0] data, output logic [7:0] out_data);
    logic [7:0] bytes [$];
    logic [7:0] received [$];
    bytes = '{command, hop, address, data};
    ring_transfer(bytes, received);
    out_data = received.size() >= 4 ? received[3] : 8'hxx;
  endtask

  function automatic bit known_register(logic [7:0] address, output logic [7:0] value);
    case (address)
      REG_ID: value = ID_VALUE;
      REG_SCRATCH: value = shadow_scratch;
      REG_BIST_CTRL: value = shadow_bist_ctrl;
      REG_ERR_CTRL: value = shadow_err_ctrl;
      REG_BIST_STATUS, REG_BIST_FAIL_FULL, REG_BIST_FAIL_LOW, REG_BIST_DIAG, REG_BIST_DIAG_ADDR, REG_ERR_STATUS, REG_ERR_PORT: return 1'b0;
      default: value = 8'h00;
    endcase
    return 1'b1;
  endfunction

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    logic [7:0] expected;
    ring_packet(RING_READ, 8'h00, address, 8'h00, value);
    if (known_register(address, expected) && value !== expected) begin
      fail($sformatf("register %h reads %h, %h expected", address, value, expected));
    end
  endtask

  // A start lowers every req_ready; a stop lets them rise once the run has wound down
  task automatic ring_write(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] unused;
    if (address == REG_BIST_CTRL && value[0]) bist_may_hold = 1'b1;
    ring_packet(RING_WRITE, 8'h00, address, value, unused);
    if (address == REG_BIST_CTRL && !value[0]) begin
      bist_may_hold = 1'b0;
      bist_release_edge = core_edge + 200;
    end
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [7:0] expected, input logic [7:0] mask = 8'hFF,
                             input string what = "");
    logic [7:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, %h expected under mask %h %s", address, value, expected, mask, what));
    end
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Error registers against the model, once the crossings have settled
  task automatic check_error_registers(string when);
    logic [7:0] status_mask;
    logic [7:0] status_expected;
    ring_wait(8);
    status_expected = {5'b0, model.restart, model.status_errors};
    status_mask = {5'b0, 1'b1, ~model.status_unknown};
    if ($realtime - restart_changed_time < 20 * ring_period || shadow_err_ctrl[0]) status_mask[2] = 1'b0;
    ring_expect(REG_ERR_STATUS, status_expected, status_mask, when);
    ring_expect(REG_ERR_PORT, model.err_port_expected(), model.err_port_mask(), when);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic core_reset_pulse(int cycles, bit keep_offers = 1'b0);
    @(posedge core_clk);
    #(core_period * 0.37);
    core_reset_assert(keep_offers);
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.61);
    core_rst_n = 1'b1;
  endtask

  // Asserts the core reset at once. A pulse may fall between two core edges, so the live
  // edges are counted again from here and not only from a sampled low.
  task automatic core_reset_assert(bit keep_offers = 1'b0);
    core_rst_n = 1'b0;
    core_live_edges = 0;
    model.core_reset();
    bist_may_hold = 1'b0;
    for (int p = 0; p < PORT_COUNT; p++) begin
      ready_rise_edge[p] = -1;
      if (!keep_offers) port_flush(p);
    end
    ready_rise_edge[PORT_COUNT] = -1;
    if (fill_auto) fill_new_row = 1'b1;
    note("core reset");
    #0.01;
    if (checks_armed) check_quiet_outputs("just after core reset is asserted");
  endtask

  task automatic check_ready_rise(string when);
    note($sformatf("ready rose at core edges %0d %0d %0d %0d and fill_tready at %0d after reset", ready_rise_edge[0],
                   ready_rise_edge[1], ready_rise_edge[2], ready_rise_edge[3], ready_rise_edge[PORT_COUNT]));
    for (int p = 0; p <= PORT_COUNT; p++) begin
      if (ready_rise_edge[p] < 0 || ready_rise_edge[p] > READY_RISE_EDGES) begin
        fail($sformatf("%s ready rose at core edge %0d after reset %s, by edge %0d expected",
                       p < PORT_COUNT ? port_name(p) : "fill", ready_rise_edge[p], when, READY_RISE_EDGES));
      end
    end
  endtask

  // Ring reset between packets; the node is live from the third ring edge after release
  task automatic ring_reset_pulse(int cycles, bit release_lock = 1'b1);
    ring_acquire();
    @(posedge ring_clk);
    #(ring_period * 0.36);
    ring_reset_hold(cycles);
    if (release_lock) ring_lock = 1'b0;
  endtask

  // Asserts the ring reset at once; the caller holds the ring lock
  task automatic ring_reset_hold(int cycles);
    ring_rst_n = 1'b0;
    shadow_defaults();
    model.ring_reset();
    bist_may_hold = 1'b0;
    bist_release_edge = core_edge + 200;
    #0.01;
    if (ring_checks_armed && cfg_out_valid !== 1'b0) fail("cfg_out_valid is high just after ring reset is asserted");
    repeat (cycles) @(posedge ring_clk);
    #(ring_period * 0.55);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    checks_armed = 1'b1;
    ring_checks_armed = 1'b1;
    repeat (3) @(posedge core_clk);
    #(core_period * 0.41);
    core_rst_n = 1'b1;
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Waits with bounds

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic void dump_state();
    note($sformatf("window: restart %0d, received %0d, loading %0d beat %0d, oldest %0d", model.restart, model.received,
                   model.loading, model.beat, model.oldest()));
    note($sformatf("fill: %0d beats queued, fill_tvalid %b fill_tready %b, auto %0d hold %0d", fill_queue.size(), fill_tvalid,
                   fill_tready, fill_auto, fill_hold));
    for (int p = 0; p < PORT_COUNT; p++) begin
      note($sformatf("%s: base %0d, %0d commands, req_valid %b req_ready %b, %0d pending%s", port_name(p), model.base[p],
                     port_queue[p].size(), req_valid[p], req_ready[p], model.pending[p].size(),
                     model.pending[p].size() > 0 ? $sformatf(", oldest x %0d y %0d base %0d from edge %0d", model.pending[p][0].x,
                     model.pending[p][0].y, model.pending[p][0].base, model.pending[p][0].accept_edge) : ""));
    end
  endfunction

  function automatic bit ports_idle();
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (port_queue[p].size() > 0 || req_valid[p]) return 1'b0;
    end
    return model.outstanding() == 0;
  endfunction

  task automatic wait_ports_idle(int limit, string what);
    int cycles;
    cycles = 0;
    while (!ports_idle() && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    @(posedge core_clk);
    if (!ports_idle()) begin
      fail($sformatf("ports still busy after %0d cycles: %s", limit, what));
      dump_state();
    end
  endtask

  // Every port has driven its queued commands, answered or not
  task automatic wait_commands_sent(int limit, string what);
    int cycles;
    bit sent;
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
      sent = 1'b1;
      for (int p = 0; p < PORT_COUNT; p++) sent &= port_queue[p].size() == 0;
    end while (!sent && cycles < limit);
    if (!sent) fail($sformatf("commands still queued after %0d cycles: %s", limit, what));
    wait_core(2);
  endtask

  task automatic wait_fill_idle(int limit, string what);
    int cycles;
    cycles = 0;
    while ((fill_queue.size() > 0 || fill_tvalid) && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (fill_queue.size() > 0) fail($sformatf("fill still has %0d beats after %0d cycles: %s", fill_queue.size(), limit, what));
  endtask

  task automatic wait_received(int columns, int limit, string what);
    int cycles;
    cycles = 0;
    while ((model.restart || model.received < columns) && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (model.restart || model.received < columns) begin
      fail($sformatf("%0d columns received of %0d after %0d cycles: %s", model.received, columns, limit, what));
    end
  endtask

  task automatic wait_restart_end(int limit, string what);
    int cycles;
    cycles = 0;
    while (model.restart && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (model.restart) fail($sformatf("window restart still on after %0d cycles: %s", limit, what));
    @(posedge core_clk);
  endtask

  task automatic wait_engines(int limit, string what);
    int cycles;
    bit busy;
    cycles = 0;
    busy = 1'b1;
    while (busy && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
      busy = 1'b0;
      for (int p = 0; p < PORT_COUNT; p++) begin
        if (engine_on[p] && engine_stop[p] >= 0 && engine_base[p] < engine_stop[p]) busy = 1'b1;
      end
    end
    if (busy) begin
      fail($sformatf("engines did not finish in %0d cycles: %s", limit, what));
      dump_state();
      for (int p = 0; p < PORT_COUNT; p++) begin
        note($sformatf("%s engine: base %0d of %0d, macroblock %0d read %0d", port_name(p), engine_base[p], engine_stop[p],
                       engine_mb[p], engine_read[p]));
      end
    end
    wait_ports_idle(limit, what);
  endtask

  function automatic void engines_setup(int reads, int row_mbs, int stop_after, bit keep_row = 1'b0);
    engine_row_mbs = row_mbs;
    for (int p = 0; p < PORT_COUNT; p++) begin
      engine_reads[p] = reads;
      engine_habit[p] = p % 2;
      engine_base[p] = model.ports_in_restart() ? 0 : model.base[p];
      engine_stop[p] = stop_after < 0 ? -1 : engine_base[p] + stop_after;
      engine_hold[p] = 0;
      engine_pause[p] = 0;
      engine_probe[p] = 1'b0;
      engine_first_col8[p] = 1'b0;
      engine_restart_reads[p] = 1'b0;
      engine_generation[p] = restart_generation;
      if (!keep_row) engine_reset_row(p);
    end
  endfunction

  function automatic void engines_enable(bit on);
    for (int p = 0; p < PORT_COUNT; p++) engine_on[p] = on;
  endfunction

  // Every engine finishes a macroblock at one common base, so none waits on a stopped port.
  // A restart on the way starts the count again from the new row.
  task automatic engines_finish(int limit, string what);
    int target;
    int generation;
    int cycles;
    bit busy;
    for (int attempt = 0; attempt < 3; attempt++) begin
      if (model.restart) wait_restart_end(limit, what);
      generation = restart_generation;
      target = 0;
      for (int p = 0; p < PORT_COUNT; p++) begin
        if (engine_generation[p] != restart_generation) begin
          engine_generation[p] = restart_generation;
          engine_reset_row(p);
          engine_base[p] = 0;
        end
        if (engine_base[p] > target) target = engine_base[p];
      end
      for (int p = 0; p < PORT_COUNT; p++) engine_stop[p] = target + 1;
      cycles = 0;
      busy = 1'b1;
      while (busy && cycles < limit && generation == restart_generation && !model.restart) begin
        @(posedge core_clk);
        cycles++;
        busy = 1'b0;
        for (int p = 0; p < PORT_COUNT; p++) begin
          if (engine_base[p] < engine_stop[p]) busy = 1'b1;
        end
      end
      if (generation == restart_generation && !model.restart) break;
    end
    if (busy) begin
      fail($sformatf("engines did not finish in %0d cycles: %s", limit, what));
      dump_state();
    end
    wait_ports_idle(limit, what);
    engines_enable(1'b0);
  endtask

  // Random reads inside the window at the port's present base
  // A full-resolution read always spans two columns, so max_column 0 still touches column 1
  function automatic void random_reads(int p, int count, int max_column = WINDOW_COLUMNS - 1);
    int highest;
    highest = (max_column + 1) * level_width(port_level(p)) - read_pixels(p);
    if (highest > x_limit(p)) highest = x_limit(p);
    if (highest < 0) highest = 0;
    for (int i = 0; i < count; i++) port_read(p, random_below(highest + 1), random_below(y_limit(p) + 1));
  endfunction

  // Starts a row from a window restart and waits for its first columns
  task automatic row_from_restart(int columns, string what);
    fill_row_start(columns);
    wait_restart_end(4000, what);
    wait_received(columns, 200 * columns + 400, what);
  endtask

  // ---------------------------------------------------------------------------
  // BIST control

  task automatic bist_poll(output logic [7:0] status, input int limit_polls, input string what);
    int polls;
    realtime previous_busy_time;
    bit previous_busy;
    previous_busy = 1'b0;
    polls = 0;
    record_readiness = 1'b1;
    readiness_times.delete();
    do begin
      ring_wait(40);
      ring_read(REG_BIST_STATUS, status);
      polls++;
      // Between two reads that both saw busy, no port and no fill may be ready
      if (status[0] && previous_busy) begin
        foreach (readiness_times[i]) begin
          if (readiness_times[i] > previous_busy_time && readiness_times[i] < $realtime - 8 * ring_period) begin
            fail($sformatf("a port or the fill was ready at %0t ps while BIST was busy", readiness_times[i]));
            break;
          end
        end
      end
      readiness_times.delete();
      previous_busy = status[0];
      previous_busy_time = $realtime;
    end while (status[0] && polls < limit_polls);
    record_readiness = 1'b0;
    if (status[0]) fail($sformatf("BIST still busy after %0d polls: %s", polls, what));
    bist_may_hold = 1'b0;
    bist_release_edge = core_edge + 20;
  endtask

  task automatic bist_wait_busy(int limit_cycles, string what);
    logic [7:0] status;
    int polls;
    polls = 0;
    do begin
      ring_read(REG_BIST_STATUS, status);
      polls++;
    end while (!status[0] && polls * 5 < limit_cycles);
    if (!status[0]) fail($sformatf("BIST not busy: %s", what));
  endtask

  task automatic bist_expect_results(logic [7:0] status_expected, string what, logic [7:0] fail_full = 8'h00,
                                     logic [7:0] fail_low = 8'h00, logic [7:0] diag = 8'h00, logic [7:0] diag_address = 8'h00);
    ring_expect(REG_BIST_STATUS, status_expected, 8'h0F, what);
    ring_expect(REG_BIST_FAIL_FULL, fail_full, 8'hFF, what);
    ring_expect(REG_BIST_FAIL_LOW, fail_low, 8'h3F, what);
    ring_expect(REG_BIST_DIAG, diag, 8'h7F, what);
    ring_expect(REG_BIST_DIAG_ADDR, diag_address, 8'hFF, what);
  endtask

  // A full run that must pass; the caller has set up any traffic
  task automatic bist_run(logic [7:0] control, string what);
    logic [7:0] status;
    restart_rise_allowed = 1'b1;
    ring_write(REG_BIST_CTRL, control);
    bist_wait_busy(400, what);
    bist_poll(status, 200, what);
    ring_wait(4);
    bist_expect_results(8'h02, what);
    if (restart_rise_allowed && !model.restart) fail($sformatf("BIST ran without a window restart: %s", what));
    restart_rise_allowed = 1'b0;
  endtask

  // The core must not start a run on its own for a while
  task automatic expect_no_bist(int polls, string what);
    for (int i = 0; i < polls; i++) begin
      ring_wait(50);
      ring_expect(REG_BIST_STATUS, 8'h00, 8'h01, what);
    end
  endtask

  // Polls BIST_STATUS from the take until the readies rise at the end of the run, then
  // expects the run's results. done reaches the ring several ring cycles after the readies
  // rise, so a read that sees done, fail or abort while they are still low is wrong.
  task automatic bist_poll_to_end(input string what, input logic [7:0] status_expected, input logic [7:0] fail_full = 8'h00,
                                  input logic [7:0] fail_low = 8'h00, input logic [7:0] diag = 8'h00,
                                  input logic [7:0] diag_address = 8'h00);
    logic [7:0] status;
    bit clean;
    int polls;

    clean = 1'b1;
    polls = 0;
    while (req_ready[PORT_FULL0] !== 1'b1 && polls < 40) begin
      ring_read(REG_BIST_STATUS, status);
      polls++;
      if (clean && req_ready[PORT_FULL0] !== 1'b1 && (status & 8'h0E) !== 8'h00) begin
        fail($sformatf("BIST_STATUS reads %h while the March runs, after %0d polls: %s", status, polls, what));
        clean = 1'b0;
      end
      ring_wait(60);
    end
    if (req_ready[PORT_FULL0] !== 1'b1) fail($sformatf("run still going after %0d polls: %s", polls, what));
    ring_wait(10);
    bist_expect_results(status_expected, what, fail_full, fail_low, diag, diag_address);
    bist_may_hold = 1'b0;
    bist_release_edge = core_edge + 20;
  endtask

  // ---------------------------------------------------------------------------
  // Background ring traffic

  bit ring_background_on;

  initial begin : ring_background
    logic [7:0] value;
    logic [7:0] readback;
    forever begin
      @(posedge ring_clk);
      if (ring_background_on && ring_rst_n === 1'b1 && !ring_lock && random_below(60) == 0) begin
        value = 8'(random_below(256));
        ring_write(REG_SCRATCH, value);
        ring_read(REG_SCRATCH, readback);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tests

  localparam int MACROBLOCKS = 10;
  localparam int FIRST_MEASURED = 2;
  localparam int ROW_END = 117;

  // Steady-state encoding: figures for throughput, preload and latency
  task automatic test_workload();
    int measured;
    longint first_end;
    longint last_end;
    longint tuser_edge;
    longint probe_done;
    int latency;

    recon_percent = 50;
    ring_background_on = 1'b1;
    engines_setup(400, 120, MACROBLOCKS);
    for (int p = 0; p < PORT_COUNT; p++) engine_probe[p] = 1'b1;
    for (int p = 0; p < PORT_COUNT; p++) engine_reset_row(p);
    engine_habit[PORT_FULL0] = 0;
    engine_habit[PORT_FULL1] = 1;
    engine_habit[PORT_HALF] = 0;
    engine_habit[PORT_QUARTER] = 1;
    fill_row_columns = 128;
    fill_auto = 1'b1;
    engines_enable(1'b1);
    wait_restart_end(2000, "workload row start");
    tuser_edge = restart_end_edge;
    wait_engines(MACROBLOCKS * 1500 + 3000, "workload macroblocks");

    // Quiet window: the fill waits for a free slot, so no writes contend
    engines_enable(1'b0);
    fill_auto = 1'b0;
    ring_background_on = 1'b0;
    recon_percent = 0;
    wait_core(50);
    latency = 0;
    for (int p = 0; p < PORT_COUNT; p++) begin
      port_read(p, random_below(x_limit(p) + 1), random_below(y_limit(p) + 1));
      wait_ports_idle(200, "latency read");
      if (last_latency[p] > latency) latency = int'(last_latency[p]);
    end

    probe_done = 0;
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (probe_edge[p] > probe_done) probe_done = probe_edge[p];
    end
    first_end = 0;
    last_end = 0;
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (mb_done_edge[p][FIRST_MEASURED] > first_end) first_end = mb_done_edge[p][FIRST_MEASURED];
      if (mb_done_edge[p][MACROBLOCKS - 1] > last_end) last_end = mb_done_edge[p][MACROBLOCKS - 1];
    end
    if (probe_done == 0 || first_end == 0 || last_end <= first_end) begin
      fail("workload did not record its macroblocks");
    end else begin
      measured = int'((last_end - first_end + (MACROBLOCKS - 1 - FIRST_MEASURED) / 2) / (MACROBLOCKS - 1 - FIRST_MEASURED));
      $display("FIGURE mb_cycles %0d", measured);
      $display("FIGURE preload_cycles %0d", probe_done - latency - tuser_edge);
      $display("FIGURE read_latency_cycles %0d", latency);
      $display("FIGURE steady_start_ns %0d", longint'(real'(first_end) * core_period));
      $display("FIGURE steady_end_ns %0d", longint'(real'(last_end) * core_period));
    end

    // Light searches to the end of the row, then a row start under full load
    engines_setup(2, 120, 128 + 3 - model.base[PORT_FULL0], 1'b1);
    for (int p = 0; p < PORT_COUNT; p++) engine_habit[p] = p % 2;
    fill_auto = 1'b1;
    engines_enable(1'b1);
    while (engine_base[PORT_FULL0] < 115 || engine_base[PORT_FULL1] < 115 || engine_base[PORT_HALF] < 115 ||
           engine_base[PORT_QUARTER] < 115) begin
      wait_core(100);
    end
    for (int p = 0; p < PORT_COUNT; p++) engine_reads[p] = 400;
    wait_engines(30000, "workload row start");
    engines_enable(1'b0);
    first_end = 0;
    last_end = 0;
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (mb_done_edge[p][119] > first_end) first_end = mb_done_edge[p][119];
      if (mb_done_edge[p][120] > last_end) last_end = mb_done_edge[p][120];
    end
    $display("FIGURE row_start_cycles %0d", last_end - first_end);
    fill_stop(400);
    check_error_registers("after the workload");
    if (model.port_errors != 0 || model.status_errors != 0) fail("the workload raised error bits");
  endtask

  // A read queued at base 0 keeps column 0 after its port has released it. The window's
  // oldest column therefore stays 0 for the release limit, and slot 0 takes column 10 only
  // after the read has been issued.
  task automatic queued_read_holds_column();
    fill_row_start(SLOT_COUNT + 1);
    wait_restart_end(2000, "held column row start");
    for (int p = PORT_FULL1; p < PORT_COUNT; p++) port_release(p);
    port_read(PORT_FULL0, 0, 0);
    port_release(PORT_FULL0);
    wait_commands_sent(100, "releases of column 0");
    if (model.received != 0 || model.pending[PORT_FULL0].size() != 1) fail("the read of columns 0 and 1 was not queued while column 0 loaded");
    model.held_column = 0;

    // Column 0 written at every level, then the half port runs to the limit
    wait_received(1, 400, "column 0");
    wait_core(24);
    port_release(PORT_HALF, RELEASE_LIMIT);
    wait_commands_sent(100, "releases up to the limit");
    if (model.pending[PORT_FULL0].size() != 1) fail("the read of columns 0 and 1 was answered before column 1 arrived");
    model.held_column = -1;

    wait_ports_idle(400, "read that holds column 0");
    wait_received(SLOT_COUNT + 1, 2000, "column 10 into slot 0");
    if (column_start_edge[SLOT_COUNT] <= last_response_edge[PORT_FULL0] - 5) begin
      fail($sformatf("column 10 entered slot 0 at edge %0d, before the read of column 0 answered at edge %0d was issued",
                     column_start_edge[SLOT_COUNT], last_response_edge[PORT_FULL0]));
    end
    check_error_registers("after a queued read held column 0");
    core_reset_pulse(4);
  endtask

  // Both full ports on one bank set or on both, with and without the fill
  task automatic test_conflict();
    int target;
    int baseline;
    int winner;
    int previous_winner;
    longint start_count [2];
    longint taken [2];

    queued_read_holds_column();
    row_from_restart(10, "conflict row start");
    progress_limit[PORT_FULL0] = 64;
    progress_limit[PORT_FULL1] = 64;

    // Three-bank and four-bank reads of one set from both ports with the fill running,
    // and a column released every few rounds
    fill_row_columns = 128;
    fill_auto = 1'b1;
    for (int round = 0; round < 48; round++) begin
      port_read(PORT_FULL0, 8, 0);
      barrier(round % 32, 4'b0011);
      port_read(PORT_FULL0, 4, 2);
      port_read(PORT_FULL1, 12, 4);
      random_reads(PORT_HALF, 1);
      random_reads(PORT_QUARTER, 1);
      if (round % 6 == 5) begin
        wait_ports_idle(400, "split-set round");
        for (int p = 0; p < PORT_COUNT; p++) port_release(p);
      end
    end
    wait_ports_idle(400, "split-set reads");
    progress_limit[PORT_FULL0] = 4000;
    progress_limit[PORT_FULL1] = 4000;
    fill_auto = 1'b0;

    // The automatic source queues a column only once the last one has gone, so the column
    // in flight here depends on how long the rounds took. We finish it and queue the rest.
    wait_fill_idle(400, "column in flight after the split-set reads");
    for (int c = model.received; c < model.base[PORT_FULL0] + WINDOW_COLUMNS; c++) fill_column();
    wait_received(model.base[PORT_FULL0] + WINDOW_COLUMNS, 2000, "window after the split-set reads");
    wait_core(200);

    // Uncontended latency
    port_read(PORT_FULL0, 40, 10);
    wait_ports_idle(100, "baseline read");
    baseline = int'(last_latency[PORT_FULL0]);

    // Opposite parities never delay each other
    expect_latency[PORT_FULL0] = baseline;
    expect_latency[PORT_FULL1] = baseline;
    barrier(40, 4'b0011);
    for (int i = 0; i < 150; i++) begin
      port_read(PORT_FULL0, random_below(121), 2 * random_below(40));
      port_read(PORT_FULL1, random_below(121), 2 * random_below(40) + 1);
    end
    start_count[0] = accept_count[PORT_FULL0];
    start_count[1] = accept_count[PORT_FULL1];
    wait_core(120);
    taken[0] = accept_count[PORT_FULL0] - start_count[0];
    taken[1] = accept_count[PORT_FULL1] - start_count[1];
    if (taken[0] < 110 || taken[1] < 110) fail($sformatf("opposite parities took %0d and %0d reads in 120 cycles", taken[0], taken[1]));
    wait_ports_idle(400, "opposite parities");
    expect_latency[PORT_FULL0] = 0;
    expect_latency[PORT_FULL1] = 0;

    // One parity: one read a cycle between the two ports, shared evenly
    barrier(41, 4'b0011);
    for (int i = 0; i < 150; i++) begin
      port_read(PORT_FULL0, random_below(121), 2 * random_below(40) + 1);
      port_read(PORT_FULL1, random_below(121), 2 * random_below(40) + 1);
    end
    wait_core(20);
    start_count[0] = accept_count[PORT_FULL0];
    start_count[1] = accept_count[PORT_FULL1];
    wait_core(160);
    taken[0] = accept_count[PORT_FULL0] - start_count[0];
    taken[1] = accept_count[PORT_FULL1] - start_count[1];
    if (taken[0] < 70 || taken[1] < 70 || taken[0] - taken[1] > 3 || taken[1] - taken[0] > 3) begin
      fail($sformatf("one parity shared as %0d and %0d reads in 160 cycles", taken[0], taken[1]));
    end
    wait_ports_idle(600, "one parity");

    // Single conflicts: the loser of one wins the next
    previous_winner = -1;
    for (int pair = 0; pair < 12; pair++) begin
      barrier(42 + pair % 16, 4'b0011);
      port_read(PORT_FULL0, random_below(121), 2 * random_below(40), TAG_PAIR + pair);
      port_read(PORT_FULL1, random_below(121), 2 * random_below(40), TAG_PAIR + pair);
      wait_ports_idle(100, "conflict pair");
      wait_core(5);
      if (tag_latency[PORT_FULL0][pair] == baseline && tag_latency[PORT_FULL1][pair] == baseline + 1) winner = 0;
      else if (tag_latency[PORT_FULL1][pair] == baseline && tag_latency[PORT_FULL0][pair] == baseline + 1) winner = 1;
      else begin
        winner = -1;
        fail($sformatf("conflict pair %0d answered after %0d and %0d cycles", pair, tag_latency[PORT_FULL0][pair], tag_latency[PORT_FULL1][pair]));
      end
      if (winner >= 0 && winner == previous_winner) fail($sformatf("full%0d won two conflicts in a row", winner));
      previous_winner = winner;
    end

    // One column written while both sets are read every cycle: each row costs its set one
    // cycle, and the last row of each set is written within a few cycles of arriving. In each
    // round one port stops to wait for the new column while the other keeps its set busy.
    for (int round = 0; round < 2; round++) begin
      int waiting;
      waiting = round;
      for (int p = 0; p < PORT_COUNT; p++) port_release(p, round == 0 ? 2 : 1);
      wait_ports_idle(100, "releases before the column");
      target = model.base[PORT_FULL0] + WINDOW_COLUMNS - 1;
      for (int c = model.received; c < target; c++) fill_column();
      wait_received(target, 1000, "window before the column");
      barrier(60 + round, 4'b0011);
      for (int i = 0; i < 300; i++) port_read(waiting, random_below(105), 2 * random_below(40) + waiting);
      port_read(waiting, 112, 2 * random_below(40) + waiting, TAG_PAIR + 200 + round);
      for (int i = 0; i < 600; i++) port_read(1 - waiting, random_below(105), 2 * random_below(40) + 1 - waiting);
      fill_column();
      wait_ports_idle(2000, "reads against a column fill");
      for (int p = 0; p < 2; p++) begin
        longint window;
        longint reads;
        window = column_complete_edge - column_first_edge;
        reads = column_complete_accepts[p] - column_first_accepts[p];
        if (reads + COLUMN_ROWS / 2 + 8 < window) begin
          fail($sformatf("%s took %0d reads in the %0d cycles of a column fill", port_name(p), reads, window));
        end
      end
      if (tag_latency[waiting][200 + round] < 0 || tag_latency[waiting][200 + round] > 40) begin
        fail($sformatf("a read of a written column waited %0d cycles while the other set was busy",
                       tag_latency[waiting][200 + round]));
      end
    end

    // Both ports hammering the same parity while the fill writes
    fill_auto = 1'b1;
    for (int p = 0; p < PORT_COUNT; p++) port_release(p);
    for (int i = 0; i < 200; i++) begin
      port_read(PORT_FULL0, random_below(121), 2 * random_below(40));
      port_read(PORT_FULL1, random_below(121), 2 * random_below(40));
      if (i % 50 == 49) begin
        for (int p = 0; p < PORT_COUNT; p++) port_release(p);
      end
    end
    random_reads(PORT_HALF, 100);
    random_reads(PORT_QUARTER, 100);
    wait_ports_idle(3000, "hammering with the fill");
    fill_stop(400);
    check_error_registers("after the conflicts");
    write_urgency();
    slow_column_writes();
  endtask

  // full0 reads the odd set every cycle while the fill sends a few rows. Every write that the
  // reads delay costs the stream one response slot. Rows 1 and 3 fill the odd buffer, so row 1
  // goes at once and row 3 after waiting 4 cycles. Row 5 alone also goes after 4 cycles,
  // while the reads still run.
  task automatic write_urgency();
    int unsigned serial;
    int first_rows [2] = '{4, 2};
    int first;
    int missing [$];

    fill_flush();
    core_reset_pulse(4);
    row_from_restart(WINDOW_COLUMNS, "write urgency row start");
    wait_core(20);
    serial = new_serial();
    first = 0;
    for (int part = 0; part < 2; part++) begin
      logged_port.delete();
      logged_edge.delete();
      logged_zero.delete();
      log_responses = 1'b1;
      for (int i = 0; i < 80; i++) port_read(PORT_FULL0, random_below(x_limit(PORT_FULL0) + 1), 2 * random_below(40) + 1);
      wait_core(30);
      fill_part(serial, first, first_rows[part], COLUMN_ROWS, 1'b0, COLUMN_ROWS - 1);
      first += first_rows[part];
      wait_ports_idle(400, "reads against single writes");
      log_responses = 1'b0;

      missing.delete();
      for (int i = 1; i < logged_edge.size(); i++) begin
        for (longint slot = logged_edge[i - 1] + 1; slot < logged_edge[i]; slot++) missing.push_back(int'(slot));
      end
      if (part == 0 && (missing.size() != 2 || missing[1] - missing[0] != 4)) begin
        fail($sformatf("two odd rows in the buffer cost the read stream %0d slots %p, 2 slots 4 cycles apart expected",
                       missing.size(), missing));
      end
      if (part == 1 && missing.size() != 1) begin
        fail($sformatf("one odd row in the buffer cost the read stream %0d slots %p, 1 expected", missing.size(), missing));
      end
    end
    fill_part(serial, first, COLUMN_ROWS - first, COLUMN_ROWS, 1'b0, COLUMN_ROWS - 1);
    wait_received(WINDOW_COLUMNS + 1, 400, "column after the urgency reads");
    check_error_registers("after the urgency reads");
  endtask

  // full0 reads the even set every cycle while a column arrives one beat in eight, so each
  // set's buffer holds one entry at a time. Such a write takes the set from the reads only once
  // it has waited 4 cycles, so the response slot that it costs comes at least 10 edges after its
  // beat was taken: the beat enters the buffer at that edge at the earliest, and a read granted
  // at edge W answers at W+5. The write must also have gone before the set's next beat arrives.
  task automatic slow_column_writes();
    localparam int SPACING = 8;
    int unsigned serial;
    longint even_beats [$];
    longint missing [$];
    longint write_edge;
    int misplaced;

    fill_flush();
    core_reset_pulse(4);
    row_from_restart(WINDOW_COLUMNS, "slow column row start");
    wait_core(20);

    // Reads of the even set, then the column
    logged_port.delete();
    logged_edge.delete();
    logged_zero.delete();
    logged_beat_edge.delete();
    log_responses = 1'b1;
    for (int i = 0; i < (SPACING + 2) * COLUMN_ROWS; i++) begin
      port_read(PORT_FULL0, random_below(x_limit(PORT_FULL0) + 1), 2 * random_below(COLUMN_ROWS / 2));
    end
    wait_core(30);
    serial = new_serial();
    fill_part(serial, 0, COLUMN_ROWS, COLUMN_ROWS, 1'b0, COLUMN_ROWS - 1);
    for (int i = fill_queue.size() - COLUMN_ROWS; i < fill_queue.size(); i++) fill_queue[i].gap = SPACING - 1;
    wait_received(WINDOW_COLUMNS + 1, (SPACING + 2) * COLUMN_ROWS, "slowly filled column");
    wait_ports_idle((SPACING + 2) * COLUMN_ROWS, "reads against a slowly filled column");
    log_responses = 1'b0;

    // Lost response slots
    for (int i = 0; i < logged_beat_edge.size(); i += 2) even_beats.push_back(logged_beat_edge[i]);
    for (int i = 1; i < logged_edge.size(); i++) begin
      for (longint slot = logged_edge[i - 1] + 1; slot < logged_edge[i]; slot++) missing.push_back(slot);
    end
    if (logged_beat_edge.size() != COLUMN_ROWS || missing.size() != even_beats.size()) begin
      fail($sformatf("%0d single even rows of %0d beats cost the read stream %0d slots, one each expected",
                     even_beats.size(), logged_beat_edge.size(), missing.size()));
    end
    misplaced = 0;
    for (int i = 0; i < even_beats.size() && i < missing.size(); i++) begin
      write_edge = missing[i] - 5;
      if (write_edge < even_beats[i] + 5 || write_edge > even_beats[i] + 2 * SPACING) begin
        misplaced++;
        if (misplaced == 1) begin
          fail($sformatf("row %0d, taken at edge %0d, took the even set from the reads at edge %0d, from edge %0d to %0d expected",
                         2 * i, even_beats[i], write_edge, even_beats[i] + 5, even_beats[i] + 2 * SPACING));
        end
      end
    end
    if (misplaced > 1) fail($sformatf("%0d of %0d single even rows took the set from the reads out of their bounds", misplaced, even_beats.size()));
    check_error_registers("after reads against a slowly filled column");
  endtask

  // Gaps, a full window, stopping engines; no beat lost or doubled
  task automatic test_backpressure();
    longint pushed_before;
    int taken_before;

    fill_gap_percent = 30;
    fill_row_start(10);
    wait_restart_end(4000, "backpressure row start");
    for (int p = 0; p < PORT_COUNT; p++) begin
      for (int burst = 0; burst < 6; burst++) begin
        random_reads(p, 6);
        port_idle(p, random_below(60));
      end
    end
    wait_received(10, 3000, "ten columns");
    wait_ports_idle(3000, "reads of the first window");

    // All ten slots live: the next column waits
    fill_column();
    taken_before = model.beats_taken;
    wait_core(300);
    if (model.beats_taken != taken_before) fail("a beat was taken while ten columns were live");
    for (int p = 0; p < PORT_COUNT; p++) begin
      random_reads(p, 4);
      port_release(p);
      wait_core(40 + 30 * p);
      if (p < PORT_COUNT - 1 && model.beats_taken != taken_before) fail("a column entered before every port released");
    end
    wait_received(11, 800, "column after the releases");

    // Stream with gaps while the engines stop and restart
    fill_row_columns = 128;
    fill_column_in_row = 11;
    fill_auto = 1'b1;
    engines_setup(24, 120, 14);
    for (int p = 0; p < PORT_COUNT; p++) begin
      engine_hold[p] = 50 + 60 * p;
      engine_pause[p] = 20;
    end
    engines_enable(1'b1);
    wait_core(1500);
    fill_hold = 1'b1;
    wait_core(150);
    fill_hold = 1'b0;
    wait_engines(30000, "engines with pauses");
    engines_enable(1'b0);
    fill_auto = 1'b0;
    wait_core(100);
    pushed_before = beats_pushed - fill_queue.size();
    if (beats_accepted != pushed_before) fail($sformatf("%0d beats taken of %0d sent", beats_accepted, pushed_before));
    if (model.beats_dropped != 0) fail($sformatf("%0d beats were dropped outside a restart", model.beats_dropped));
    fill_gap_percent = 0;
    check_error_registers("after backpressure");
    read_after_last_beat();
  endtask

  // Reads of a column that has just arrived wait until it is written at their level, so they
  // never see the slot's old rows. A full port offers its read the cycle after the last beat
  // is taken while the other full port keeps the set busy. The half and quarter ports send one
  // read of column 0 a few cycles after the last beat, which holds their set for a cycle as
  // the last row's write comes up, and the read of the new column right behind it.
  task automatic read_after_last_beat();
    int reader [9] = '{-1, -1, PORT_FULL0, PORT_FULL1, PORT_HALF, PORT_HALF, PORT_QUARTER, PORT_QUARTER, PORT_QUARTER};
    int pause [9] = '{0, 0, 0, 0, 1, 2, 1, 2, 3};
    int p;

    fill_flush();
    core_reset_pulse(4);
    fill_row_start(9);
    for (int column = 0; column < 9; column++) begin
      p = reader[column];
      wait_beat_taken(68, column);
      if (p == PORT_FULL0 || p == PORT_FULL1) begin
        for (int i = 0; i < 40; i++) port_read(1 - p, random_below(9), 2 * random_below(40) + 1);
      end
      wait_beat_taken(COLUMN_ROWS - 1, column);
      if (p > PORT_FULL1) begin
        port_idle(p, pause[column]);
        port_read(p, 0, random_below(y_limit(p) + 1));
      end
      if (p >= 0) port_read(p, column * level_width(port_level(p)) - (p <= PORT_FULL1 ? 8 : 0), y_limit(p));
    end
    wait_ports_idle(400, "reads of just-completed columns");
    check_error_registers("after reads of just-completed columns");
  endtask

  // Returns at the sample before the edge that takes the given row of a column
  task automatic wait_beat_taken(int row, int column);
    int cycles;
    cycles = 0;
    do begin
      @(core_sample);
      cycles++;
    end while (!(fill_tvalid && fill_tready === 1'b1 && rd_restart === 1'b0 && fill_queue.size() > 0 && fill_queue[0].row == row)
               && cycles < 2000);
    if (cycles >= 2000) fail($sformatf("row %0d of column %0d was not taken", row, column));
  endtask

  // The holder keeps the oldest column while every other port, two columns ahead, reads
  // relative column 8. That column's slot still holds the holder's column, so the reads wait
  // until the holder releases and the new column is written.
  task automatic slot_reuse_round(int holder);
    int target;
    longint answered [PORT_COUNT];

    target = model.base[holder] + SLOT_COUNT;
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (p != holder) port_release(p, model.base[holder] + 2 - model.base[p]);
    end
    wait_ports_idle(200, "releases before the slot reuse");
    for (int c = model.received; c < target; c++) fill_column();
    wait_received(target, 2000, "window before the slot reuse");

    for (int p = 0; p < PORT_COUNT; p++) begin
      answered[p] = response_count[p];
      if (p != holder) port_read(p, x_limit(p), random_below(y_limit(p) + 1));
    end
    fill_column();
    wait_core(200);
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (response_count[p] != answered[p]) fail($sformatf("%s answered a read of column %0d before it arrived", port_name(p), target));
    end
    if (model.received != target || model.loading) fail($sformatf("column %0d entered a slot that was still held", target));

    port_release(holder);
    wait_received(target + 1, 1000, "column into the released slot");
    wait_ports_idle(400, "reads of the reused slot");
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (p != holder && last_response_edge[p] <= column_end_edge[target % STORE_COLUMNS]) begin
        fail($sformatf("%s answered at edge %0d, before column %0d was complete at edge %0d", port_name(p),
                       last_response_edge[p], target, column_end_edge[target % STORE_COLUMNS]));
      end
    end
  endtask

  // A port two macroblocks ahead across a row start, and ports that release the end of a
  // row before it arrives
  task automatic test_ahead();
    row_from_restart(SLOT_COUNT, "slot reuse row start");
    slot_reuse_round(PORT_FULL1);
    slot_reuse_round(PORT_FULL0);
    core_reset_pulse(4);

    fill_row_columns = 128;
    fill_auto = 1'b1;
    engines_setup(3, 120, ROW_END);
    for (int p = 0; p < PORT_COUNT - 1; p++) engine_hold[p] = 150;
    engine_first_col8[PORT_QUARTER] = 1'b1;
    engines_enable(1'b1);
    wait_restart_end(2000, "ahead row start");
    while (engine_total[PORT_FULL0] < 24) wait_core(50);
    for (int p = 0; p < PORT_COUNT; p++) engine_hold[p] = 0;
    wait_engines(20000, "ahead to the row end");
    engines_enable(1'b0);
    wait_received(ROW_END + SLOT_COUNT, 400, "columns up to 126");
    wait_core(100);
    if (model.received != ROW_END + SLOT_COUNT) fail($sformatf("%0d columns received at the row end", model.received));

    // Fast ports finish the row without column 127 and move on
    for (int p = PORT_FULL1; p < PORT_COUNT; p++) begin
      random_reads(p, 3);
      port_release(p);
      random_reads(p, 3);
      port_release(p);
      random_reads(p, 4, WINDOW_COLUMNS - 2);
      if (p == PORT_HALF) begin
        port_read(p, 0, 3);
        port_queue[p][port_queue[p].size() - 1].kind = CMD_READ_RELEASE;
        port_release(p, WINDOW_COLUMNS - 1);
      end else begin
        port_release(p, WINDOW_COLUMNS);
      end
    end
    wait_ports_idle(1000, "fast ports at the row end");
    if (model.received != 127) fail($sformatf("column 127 arrived too early (%0d received)", model.received));
    for (int p = PORT_FULL1; p < PORT_COUNT; p++) begin
      if (model.base[p] != 128) fail($sformatf("%s base is %0d after its releases", port_name(p), model.base[p]));
    end

    // Fast ports wait for the new row, the quarter port on relative column 8
    port_read(PORT_QUARTER, 32, 7);
    port_read(PORT_QUARTER, 0, 2);
    port_read(PORT_FULL1, 0, 11);
    port_read(PORT_HALF, 64, 30);

    // Slow port finishes its row through column 127
    port_read(PORT_FULL0, 120, 5);
    port_release(PORT_FULL0);
    port_read(PORT_FULL0, 120, 6);
    port_release(PORT_FULL0);
    port_read(PORT_FULL0, 120, 7);
    port_read(PORT_FULL0, 100, 8);
    port_release(PORT_FULL0, WINDOW_COLUMNS);
    wait_ports_idle(4000, "slow port through the row start");

    // A few macroblocks of the new row
    engines_setup(6, 120, 4);
    engine_first_col8[PORT_QUARTER] = 1'b1;
    engines_enable(1'b1);
    wait_engines(4000, "new row");
    engines_enable(1'b0);
    fill_auto = 1'b0;
    check_error_registers("after the row start");
    if (model.port_errors != 0 || model.status_errors != 0) fail("error bits were raised");
  endtask

  // BIST started with reads in flight and the fill mid-column
  task automatic test_bist();
    logic [7:0] status;
    int taken;

    row_from_restart(9, "bist row start");
    fill_part(new_serial(), 0, 40, COLUMN_ROWS, 1'b0, COLUMN_ROWS - 1);
    wait_fill_idle(400, "first half of column 9");

    // The quarter port moves on and waits for column 9
    port_release(PORT_QUARTER);
    port_read(PORT_QUARTER, 32, 3);
    for (int p = 0; p < PORT_QUARTER; p++) random_reads(p, 60);
    wait_core(30);

    // Start while reads and the column are in flight
    restart_rise_allowed = 1'b1;
    fork
      ring_write(REG_BIST_CTRL, 8'h01);
      begin
        wait_core(10);
        fill_part(fill_serial, 40, 40, COLUMN_ROWS, 1'b0, COLUMN_ROWS - 1);
        fill_column();
      end
    join
    bist_wait_busy(400, "first run");
    for (int p = 0; p < PORT_QUARTER; p++) random_reads(p, 4);
    bist_poll(status, 200, "first run");
    bist_expect_results(8'h02, "after the first run");
    if (restart_rise_allowed) fail("no window restart around the BIST run");
    restart_rise_allowed = 1'b0;

    // Restart until a row start, then normal work from column 0
    wait_ports_idle(3000, "reads after the run");
    wait_core(20);
    if (rd_restart !== 1'b1) fail("rd_restart is low after the BIST run");
    for (int p = 0; p < PORT_COUNT; p++) random_reads(p, 3);
    taken = model.beats_taken;
    fill_column();
    wait_fill_idle(400, "column dropped in restart");
    wait_ports_idle(400, "reads in restart");
    if (model.beats_taken != taken || !model.restart) fail("a column was taken inside the restart");
    row_from_restart(10, "row after the first run");
    for (int p = 0; p < PORT_COUNT; p++) random_reads(p, 30);
    wait_ports_idle(2000, "reads after the first run");
    ring_write(REG_BIST_CTRL, 8'h00);
    ring_wait(10);
    bist_expect_results(8'h00, "after start is written 0");

    // Checkerboard run from an idle window
    bist_run(8'h03, "checkerboard run");
    ring_write(REG_BIST_CTRL, 8'h00);
    row_from_restart(9, "row after the checkerboard run");
    for (int p = 0; p < PORT_COUNT; p++) random_reads(p, 20);
    wait_ports_idle(2000, "reads after the checkerboard run");

    // Abort by writing start 0 during the run
    restart_rise_allowed = 1'b1;
    ring_write(REG_BIST_CTRL, 8'h01);
    bist_wait_busy(400, "aborted run");
    ring_wait(100);
    ring_write(REG_BIST_CTRL, 8'h00);
    ring_wait(20);
    ring_expect(REG_BIST_STATUS, 8'h08, 8'h0F, "after an abort");
    restart_rise_allowed = 1'b0;
    row_from_restart(10, "row after the abort");
    for (int p = 0; p < PORT_COUNT; p++) random_reads(p, 30);
    wait_ports_idle(2000, "reads after the abort");
    check_error_registers("after the BIST runs");
    bist_start_after_issue();
  endtask

  // One read issued every cycle while a checkerboard run starts. The reads issued before the
  // restart begins at edge R-1 answer by edge R+3 with their data, and the queued ones answer
  // with zeros from edge R+5. A bank handed to the BIST under an issued read would return
  // another word.
  task automatic bist_start_after_issue();
    logic [7:0] status;
    longint rise;
    int in_flight;

    logged_port.delete();
    logged_edge.delete();
    logged_zero.delete();
    log_responses = 1'b1;
    for (int i = 0; i < 300; i++) port_read(PORT_FULL0, random_below(x_limit(PORT_FULL0) + 1), random_below(COLUMN_ROWS));
    wait_core(10);
    restart_rise_allowed = 1'b1;
    ring_write(REG_BIST_CTRL, 8'h03);
    bist_wait_busy(400, "run started under reads");
    port_flush(PORT_FULL0);
    rise = restart_begin_edge;
    bist_poll(status, 200, "run started under reads");
    bist_expect_results(8'h02, "run started under reads");
    if (restart_rise_allowed) fail("no window restart around the run started under reads");
    restart_rise_allowed = 1'b0;
    wait_ports_idle(400, "reads around the run");
    log_responses = 1'b0;

    in_flight = 0;
    foreach (logged_edge[i]) begin
      if (logged_port[i] != PORT_FULL0) continue;
      if (logged_edge[i] <= rise + 3 && logged_zero[i]) fail($sformatf("a read issued before the restart answered zero at edge %0d (restart seen at %0d)", logged_edge[i], rise));
      if (logged_edge[i] >= rise + 5 && !logged_zero[i]) fail($sformatf("a queued read answered with data at edge %0d (restart seen at %0d)", logged_edge[i], rise));
      if (logged_edge[i] >= rise && logged_edge[i] <= rise + 3) in_flight++;
    end
    if (in_flight == 0) fail("no read was in flight when the run started");

    ring_write(REG_BIST_CTRL, 8'h00);
    row_from_restart(10, "row after the run under reads");
    for (int p = 0; p < PORT_COUNT; p++) random_reads(p, 20);
    wait_ports_idle(2000, "reads after the run under reads");
  endtask

  // start written 0 near the end of a run: the stopped run leaves no done behind, so the
  // next run, on a memory with a stuck bit, reads done only once it has finished
  task automatic test_bist_stop_at_done();
    realtime start;
    int run_edges;
    int trials;

    start = $realtime;
    restart_rise_allowed = 1'b1;
    bist_measure_run(run_edges, "run measured before the stops at done");
    if (restart_rise_allowed) fail("no window restart around the measured run");
    restart_rise_allowed = 1'b0;

    // Each phase puts the core's done at its own distance from the ring edges, and the
    // stop lands on the first, second or third ring edge from 10 ns before done
    trials = 0;
    for (int phase = 0; phase < 3; phase++) begin
      for (int edge_index = 0; edge_index < 3; edge_index++) begin
        bist_stop_at_done(phase, edge_index, run_edges);
        trials++;
      end
    end
    note($sformatf("stops at done: %0d runs in %.1f us", 2 * trials + 1, ($realtime - start) / 1000.0));
  endtask

  task automatic bist_stop_at_done(int phase, int edge_index, int run_edges);
    logic [7:0] status;
    realtime take_time;
    realtime done_time;
    realtime stop_time;
    bit taken;
    string what;

    ring_align(phase);
    fork
      ring_write(REG_BIST_CTRL, 8'h01);
      begin
        bist_wait_take(400, "run stopped at done", taken);
        take_time = $realtime - 0.1;
      end
    join
    if (!taken) return;

    // Stop write
    // A packet started at a ring edge writes its register at the fifth edge after it.
    done_time = take_time + (run_edges - 1) * core_period;
    #(done_time - 10.0 + (edge_index - 5) * ring_period - $realtime);
    @(posedge ring_clk);
    stop_time = $realtime + 5 * ring_period;
    what = $sformatf("after start is written 0 %.1f ns from the core's done (phase %0d)", stop_time - done_time, phase);
    ring_write(REG_BIST_CTRL, 8'h00);
    ring_wait(20);
    ring_read(REG_BIST_STATUS, status);
    if ((status & 8'h0F) !== 8'h00 && (status & 8'h0F) !== 8'h08) fail($sformatf("BIST_STATUS reads %h, 00 or 08 expected %s", status, what));

    // Failing run
    stuck_address = 8'h93;
    stuck_bit = 5;
    stuck_value = 1'b1;
    stuck_on = 1'b1;
    fork
      ring_write(REG_BIST_CTRL, 8'h01);
      bist_wait_take(400, {"failing run ", what}, taken);
    join
    if (taken) bist_poll_to_end({"failing run ", what}, 8'h06, 8'hFF, 8'h3F, 8'h10, 8'h93);
    stuck_on = 1'b0;
    ring_write(REG_BIST_CTRL, 8'h00);
  endtask

  // start written 0 and then 1 in consecutive packets in the middle of a run, with and
  // without a read of BIST_STATUS between them
  task automatic test_bist_restart();
    realtime start;

    start = $realtime;
    bist_restart(1'b0);
    bist_restart(1'b1);
    note($sformatf("restarts in mid-run: %.1f us", ($realtime - start) / 1000.0));
  endtask

  task automatic bist_restart(bit read_between);
    logic [7:0] bytes [$];
    logic [7:0] received [$];
    logic [7:0] status;
    bit taken;
    string what;

    what = read_between ? "after start is written 0, BIST_STATUS read and start written 1 in mid-run"
                        : "after start is written 0 and 1 back to back in mid-run";
    fork
      ring_write(REG_BIST_CTRL, 8'h01);
      bist_wait_take(400, what, taken);
    join
    if (!taken) return;
    wait_core(400);

    // Packets back to back
    bytes = '{RING_WRITE, 8'h00, REG_BIST_CTRL, 8'h00};
    if (read_between) bytes = {bytes, RING_READ, 8'h00, REG_BIST_STATUS, 8'h00};
    bytes = {bytes, RING_WRITE, 8'h00, REG_BIST_CTRL, 8'h01, RING_READ, 8'h00, REG_BIST_STATUS, 8'h00};
    ring_transfer(bytes, received);
    if (received.size() == bytes.size()) begin
      if (read_between) begin
        status = received[7];
        if ((status & 8'h0E) !== 8'h08) fail($sformatf("BIST_STATUS reads %h between the writes, abort alone expected %s", status, what));
      end
      status = received[received.size() - 1];
      if ((status & 8'h0E) !== 8'h00) fail($sformatf("BIST_STATUS reads %h just after start is written 1, %s", status, what));
    end

    ring_wait(40);
    bist_poll_to_end(what, 8'h02);
    ring_write(REG_BIST_CTRL, 8'h00);
  endtask

  // Framing errors, a core reset inside a column, and the restart of a loaded window
  task automatic test_framing();
    int unsigned serial;

    // Short column
    row_from_restart(10, "framing row start");
    for (int p = 0; p < PORT_COUNT; p++) begin
      random_reads(p, 10);
      port_release(p);
    end
    wait_ports_idle(1000, "reads before the short column");
    fill_column(1'b0, 79);
    wait_fill_idle(400, "short column");
    wait_core(RESTART_RISE_EDGES + 2);
    if (!model.restart) fail("no restart after a short column");
    port_release(PORT_HALF, RELEASE_LIMIT + 6);
    port_release(PORT_FULL1, 3);
    wait_ports_idle(100, "releases in a restart");
    fill_column();
    row_from_restart(10, "row after the short column");
    for (int p = 0; p < PORT_COUNT; p++) random_reads(p, 20);
    wait_ports_idle(2000, "reads after the short column");
    check_error_registers("after a short column");
    ring_write(REG_ERR_CTRL, 8'h01);
    ring_wait(6);
    model.set_clear(1'b1);
    ring_write(REG_ERR_CTRL, 8'h00);
    ring_wait(6);
    model.set_clear(1'b0);
    check_error_registers("after clearing");

    // Long column
    for (int p = 0; p < PORT_COUNT; p++) port_release(p);
    fill_column(1'b0, 81);
    wait_fill_idle(400, "long column");
    wait_core(RESTART_RISE_EDGES + 2);
    if (!model.restart) fail("no restart after a long column");
    row_from_restart(10, "row after the long column");
    for (int p = 0; p < PORT_COUNT; p++) random_reads(p, 20);
    wait_ports_idle(2000, "reads after the long column");
    check_error_registers("after a long column");

    // Core reset at beat 37; the source carries on with the column
    for (int p = 0; p < PORT_COUNT; p++) port_release(p);
    fill_column();
    while (model.beat < 37 && !model.restart) @(posedge core_clk);
    core_reset_pulse(4, 1'b1);
    wait_fill_idle(400, "rest of the cut column");
    fill_column();
    row_from_restart(10, "row after the core reset");
    for (int p = 0; p < PORT_COUNT; p++) random_reads(p, 20);
    wait_ports_idle(2000, "reads after the core reset");
    check_error_registers("after a core reset in a column");

    // Ports at base 10, columns 10 to 17 open, column 18 loading with reads of it queued
    for (int step = 0; step < 10; step++) begin
      for (int p = 0; p < PORT_COUNT; p++) begin
        random_reads(p, 2);
        port_release(p);
      end
      if (step < 8) fill_column();
    end
    wait_received(18, 3000, "columns up to 17");
    wait_ports_idle(2000, "ports at base 10");
    serial = new_serial();
    fill_part(serial, 0, 30, COLUMN_ROWS, 1'b0, 49);
    wait_fill_idle(200, "start of column 18");
    port_read(PORT_FULL0, 120, 4);
    port_read(PORT_FULL1, 113, 9);
    port_read(PORT_HALF, 60, 1);
    port_read(PORT_QUARTER, 32, 2);
    wait_core(40);
    fill_part(serial, 30, 20, COLUMN_ROWS, 1'b0, 49);
    wait_fill_idle(200, "short column 18");
    wait_ports_idle(400, "queued reads of column 18");
    if (!model.restart) fail("no restart after the short column 18");
    row_from_restart(10, "row after column 18");
    for (int p = 0; p < PORT_COUNT; p++) random_reads(p, 30);
    wait_ports_idle(2000, "reads after column 18");
    check_error_registers("after the short column 18");
  endtask

  // The reconstruction bus through idle cycles and resets
  task automatic test_recon();
    recon_single_beats(30, 6);
    wait_core(200);
    recon_burst(40);
    wait_core(60);
    recon_burst(60);
    wait_core(20);
    core_reset_pulse(6);
    wait_core(60);
    recon_burst(60);
    wait_core(15);
    ring_reset_pulse(3);
    wait_core(60);
    recon_single_beats(20, 3);
    recon_percent = 50;
    row_from_restart(9, "row with the bus busy");
    for (int p = 0; p < PORT_COUNT; p++) random_reads(p, 20);
    wait_ports_idle(2000, "reads with the bus busy");
    recon_percent = 0;
    wait_core(10);
    if (recon_beats_out != recon_beats_in) fail($sformatf("%0d reconstruction beats in, %0d out", recon_beats_in, recon_beats_out));
  endtask

  // Core reset alone in mid-traffic, and a start left at 1 through it
  task automatic test_core_reset();
    logic [7:0] value;

    recon_percent = 40;
    fill_row_columns = 128;
    fill_auto = 1'b1;
    engines_setup(30, 120, -1);
    engines_enable(1'b1);
    ring_background_on = 1'b1;
    wait_restart_end(2000, "core reset row start");
    wait_core(3000);
    ring_background_on = 1'b0;
    ring_write(REG_SCRATCH, 8'hC3);

    // Reset with requests and a row start offered throughout, and the ring in use
    fork
      core_reset_pulse(8);
      begin
        wait (core_rst_n === 1'b0);
        engines_enable(1'b0);
        fill_auto = 1'b0;
        fill_queue.delete();
        for (int p = 0; p < PORT_COUNT; p++) begin
          port_queue[p].delete();
          random_reads(p, 2);
        end
        fill_column(1'b1);
        fill_column_in_row = 1;
        fill_auto = 1'b1;
        ring_read(REG_SCRATCH, value);
      end
    join
    ring_read(REG_SCRATCH, value);
    wait_core(6);
    check_ready_rise("in mid-traffic");
    engines_enable(1'b1);
    wait_core(4000);
    engines_finish(6000, "reads after the core reset");
    fill_stop(400);
    check_error_registers("after the core reset");

    // Reset during a run aborts it, and start left at 1 starts nothing
    restart_rise_allowed = 1'b1;
    ring_write(REG_BIST_CTRL, 8'h01);
    bist_wait_busy(400, "run cut by a core reset");
    ring_wait(30);
    core_reset_pulse(5);
    restart_rise_allowed = 1'b0;
    ring_wait(10);
    ring_expect(REG_BIST_STATUS, 8'h08, 8'h09, "after a core reset in a run");
    row_from_restart(10, "row after the cut run");
    for (int p = 0; p < PORT_COUNT; p++) random_reads(p, 20);
    expect_no_bist(6, "start left at 1 through a core reset");
    wait_ports_idle(2000, "reads after the cut run");

    // Finished run, start still 1, then a core reset
    ring_write(REG_BIST_CTRL, 8'h00);
    ring_wait(10);
    bist_run(8'h01, "run before a core reset");
    core_reset_pulse(5);
    row_from_restart(10, "row after the finished run");
    for (int p = 0; p < PORT_COUNT; p++) random_reads(p, 20);
    expect_no_bist(8, "finished run with start at 1 through a core reset");
    wait_ports_idle(2000, "reads after the finished run");
    ring_expect(REG_SCRATCH, 8'hC3, 8'hFF, "after the core resets");
    ring_write(REG_BIST_CTRL, 8'h00);
    check_error_registers("end of the core reset test");
  endtask

  // Three ring cycles span eight core cycles, so the count of ring edges modulo 3 sets the
  // phase of the core clock against the next ring edge
  task automatic ring_align(int phase);
    do @(posedge ring_clk); while (ring_live_edges % 3 != phase);
  endtask

  // Returns just after the core edge that takes the start, where every ready falls
  task automatic bist_wait_take(input int limit_cycles, input string what, output bit taken);
    int cycles;
    taken = 1'b0;
    if (req_ready[PORT_FULL0] !== 1'b1) begin
      fail($sformatf("full0 req_ready is %b before the start: %s", req_ready[PORT_FULL0], what));
      return;
    end
    cycles = 0;
    while (!taken && cycles < limit_cycles) begin
      @(posedge core_clk);
      #0.1;
      cycles++;
      taken = req_ready[PORT_FULL0] !== 1'b1;
    end
    if (!taken) begin
      fail($sformatf("no start taken in %0d core cycles: %s", limit_cycles, what));
      return;
    end
    for (int p = 0; p < PORT_COUNT; p++) begin
      if (req_ready[p] !== 1'b0) fail($sformatf("%s req_ready is %b at the take: %s", port_name(p), req_ready[p], what));
    end
    if (fill_tready !== 1'b0) fail($sformatf("fill_tready is %b at the take: %s", fill_tready, what));
  endtask

  // Core reset alone with clear set: a range error taken at the first live edge after the
  // reset must never reach ERR_PORT
  task automatic test_core_reset_clear();
    realtime start;
    int resets;

    start = $realtime;
    resets = 0;
    ring_write(REG_ERR_CTRL, 8'h01);
    ring_wait(6);
    model.set_clear(1'b1);
    wait_core(400);
    for (int p = 0; p < PORT_COUNT; p++) begin
      for (int phase = 1; phase <= 8; phase++) begin
        for (int offset = 0; offset < 4; offset++) begin
          clear_through_reset(p, phase, offset, 1'b0);
          clear_through_reset(p, phase, offset, 1'b1);
          resets += 2;
        end
      end
    end
    ring_expect(REG_ERR_CTRL, 8'h01);
    note($sformatf("clear through core resets: %0d resets in %.1f us", resets, ($realtime - start) / 1000.0));
  endtask

  // The reset falls a few ns after the phase-th core edge that follows a ring edge, and a
  // stream of back-to-back packets reads ERR_PORT from offset ring cycles after that ring edge.
  // A packet samples the register once every four ring cycles, so the four offsets leave no
  // ring cycle unread.
  task automatic clear_through_reset(int p, int phase, int offset, bit long_pulse);
    logic [7:0] bytes [$];
    logic [7:0] received [$];
    longint accepted;
    string pulse;
    string what;

    if (long_pulse) pulse = "3-cycle";
    else pulse = "3 ns";
    what = $sformatf("under clear, %s range error at the first live edge after a %s core reset (phase %0d, offset %0d)",
                     port_name(p), pulse, phase, offset);
    for (int i = 0; i < 6; i++) bytes = {bytes, RING_READ, 8'h00, REG_ERR_PORT, 8'h00};
    accepted = accept_count[p];
    @(posedge ring_clk);
    fork
      begin
        ring_wait(offset);
        ring_transfer(bytes, received);
      end
      begin
        repeat (phase) @(posedge core_clk);
        #(core_period * 0.3);
        core_reset_assert();
        port_read(p, x_limit(p) + 1, 0);
        if (long_pulse) begin
          repeat (3) @(posedge core_clk);
          #(core_period * 0.61);
        end else begin
          #3.0;
        end
        core_rst_n = 1'b1;
      end
    join

    for (int i = 0; i < 6 && 4 * i + 3 < received.size(); i++) begin
      if (received[4 * i + 3] !== 8'h00) fail($sformatf("ERR_PORT reads %h in read %0d of 6, 00 expected %s", received[4 * i + 3], i + 1, what));
    end
    if (accept_count[p] != accepted + 1) fail($sformatf("%s took %0d requests, 1 expected: %s", port_name(p), accept_count[p] - accepted, what));
  endtask

  // A core reset sets abort however soon after the take it comes, and also at the edge of done
  task automatic test_core_reset_abort();
    realtime delays [5] = '{1.5, 5.5, 9.5, 13.5, 17.0};
    realtime start;
    int trial;

    start = $realtime;
    trial = 0;
    for (int phase = 0; phase < 3; phase++) begin
      foreach (delays[d]) begin
        bist_take_reset(phase, delays[d], trial % 2 == 0 ? 0 : 4);
        trial++;
      end
    end
    bist_reset_at_done();
    note($sformatf("abort through core resets: %0d runs in %.1f us", trial + 2, ($realtime - start) / 1000.0));
  endtask

  // The reset comes delay ns after the take, for 3 ns or for cycles core cycles
  task automatic bist_take_reset(int phase, realtime delay, int cycles);
    string what;
    bit taken;

    what = $sformatf("after a core reset %.1f ns after the take (phase %0d, %s)", delay, phase,
                     cycles > 0 ? $sformatf("%0d cycles", cycles) : "3 ns");
    ring_align(phase);
    fork
      ring_write(REG_BIST_CTRL, 8'h01);
      begin
        bist_wait_take(400, what, taken);
        if (taken) begin
          #(delay - 0.1);
          core_reset_assert();
          if (cycles > 0) begin
            repeat (cycles) @(posedge core_clk);
            #(core_period * 0.61);
          end else begin
            #3.0;
          end
          core_rst_n = 1'b1;
        end
      end
    join

    wait_core(20);
    ring_wait(10);
    ring_expect(REG_BIST_STATUS, 8'h08, 8'h0F, what);
    ring_wait(40);
    ring_expect(REG_BIST_STATUS, 8'h08, 8'h0F, {"40 ring cycles later, ", what});
    ring_write(REG_BIST_CTRL, 8'h00);
    ring_expect(REG_BIST_STATUS, 8'h00, 8'h0F, {"once start is written 0, ", what});
  endtask

  // The readies are registers and rise one edge after done. A reset 0.1 ns after the edge
  // before them comes before any ring edge has seen done, so the run counts as aborted.
  task automatic bist_reset_at_done();
    bit taken;
    int run_edges;

    bist_measure_run(run_edges, "measured run");

    // Same run, reset at done
    fork
      ring_write(REG_BIST_CTRL, 8'h01);
      begin
        bist_wait_take(400, "run cut at done", taken);
        if (taken) begin
          repeat (run_edges - 1) @(posedge core_clk);
          #0.1;
          if (req_ready[PORT_FULL0] !== 1'b0) fail($sformatf("full0 req_ready is %b an edge before the run's %0d edges", req_ready[PORT_FULL0], run_edges));
          core_reset_assert();
          repeat (3) @(posedge core_clk);
          #(core_period * 0.61);
          core_rst_n = 1'b1;
        end
      end
    join
    ring_wait(20);
    ring_expect(REG_BIST_STATUS, 8'h08, 8'h0F, "after a core reset at done");
    ring_wait(40);
    ring_expect(REG_BIST_STATUS, 8'h08, 8'h0F, "40 ring cycles after a core reset at done");
    ring_write(REG_BIST_CTRL, 8'h00);
    ring_expect(REG_BIST_STATUS, 8'h00, 8'h0F, "once start is written 0 after a core reset at done");
  endtask

  // Length of a passing run from the take to the rise of the readies, in core edges
  task automatic bist_measure_run(output int run_edges, input string what);
    logic [7:0] status;
    bit taken;

    run_edges = 0;
    fork
      ring_write(REG_BIST_CTRL, 8'h01);
      begin
        bist_wait_take(400, what, taken);
        while (taken && req_ready[PORT_FULL0] !== 1'b1 && run_edges < 4000) begin
          @(posedge core_clk);
          #0.1;
          run_edges++;
        end
      end
    join
    bist_poll(status, 200, what);
    bist_expect_results(8'h02, {"after the ", what});
    ring_write(REG_BIST_CTRL, 8'h00);
    ring_wait(10);
  endtask

  // BIST results of a finished run survive a core reset alone until start is written 0
  task automatic test_core_reset_results();
    logic [7:0] status;
    realtime start;

    start = $realtime;

    // Passing run
    bist_run(8'h01, "passing run");
    core_reset_pulse(3);
    ring_wait(20);
    bist_expect_results(8'h02, "20 ring cycles after a core reset that follows a passing run");
    ring_wait(60);
    bist_expect_results(8'h02, "80 ring cycles after a core reset that follows a passing run");
    ring_write(REG_BIST_CTRL, 8'h00);
    ring_wait(10);
    bist_expect_results(8'h00, "once start is written 0 after a passing run");

    // Failing run. The solid background finds a stuck-at-1 bit in M1, and with the bit in
    // all 14 banks at once the lowest bank wins the diagnosis.
    stuck_address = 8'h93;
    stuck_bit = 5;
    stuck_value = 1'b1;
    stuck_on = 1'b1;
    ring_write(REG_BIST_CTRL, 8'h01);
    bist_wait_busy(400, "failing run");
    bist_poll(status, 200, "failing run");
    stuck_on = 1'b0;
    ring_wait(4);
    bist_expect_results(8'h06, "after the failing run", 8'hFF, 8'h3F, 8'h10, 8'h93);
    core_reset_pulse(3);
    ring_wait(20);
    bist_expect_results(8'h06, "20 ring cycles after a core reset that follows a failing run", 8'hFF, 8'h3F, 8'h10, 8'h93);
    ring_wait(60);
    bist_expect_results(8'h06, "80 ring cycles after a core reset that follows a failing run", 8'hFF, 8'h3F, 8'h10, 8'h93);
    ring_write(REG_BIST_CTRL, 8'h00);
    ring_wait(10);
    bist_expect_results(8'h00, "once start is written 0 after a failing run");
    note($sformatf("results through core resets: %.1f us", ($realtime - start) / 1000.0));
  endtask

  // Core resets released from 60 ns before to 20 ns after the write that opens a run. A
  // run that the core takes after such a reset is either reported or lost, and a lost one
  // never reads done.
  task automatic test_core_reset_open();
    realtime start;
    int trial;

    // Every offset is 1.7 ns off the ring edges and 1.25 ns off the core edges, so no
    // release meets a clock edge
    start = $realtime;
    trial = 0;
    for (realtime release_offset = -58.3; release_offset < 20.0; release_offset += 5.0) begin
      bist_open_reset(trial % 3, release_offset, trial % 2 == 0 ? 3.0 : 4 * core_period);
      trial++;
    end
    note($sformatf("core resets at the opening write: %0d runs in %.1f us", trial, ($realtime - start) / 1000.0));
  endtask

  task automatic bist_open_reset(int phase, realtime release_offset, realtime width);
    logic [7:0] status;
    realtime write_time;
    bit running;
    int cycles;
    string what;

    what = $sformatf("after a core reset of %.1f ns released %.1f ns from the opening write (phase %0d)", width,
                     release_offset, phase);
    // The packet writes BIST_CTRL at the fifth ring edge from here
    ring_align(phase);
    write_time = $realtime + 5 * ring_period;
    fork
      ring_write(REG_BIST_CTRL, 8'h01);
      begin
        #(write_time + release_offset - width - $realtime);
        core_reset_assert();
        bist_may_hold = 1'b1;
        #(width);
        core_rst_n = 1'b1;
      end
    join

    // The core has taken the start by now if it ever will
    ring_wait(10);
    running = req_ready[PORT_FULL0] !== 1'b1;
    ring_read(REG_BIST_STATUS, status);
    if (status[1] !== 1'b0) fail($sformatf("BIST_STATUS reads %h at the start of the run %s", status, what));
    cycles = 0;
    while (req_ready[PORT_FULL0] !== 1'b1 && cycles < 4000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (req_ready[PORT_FULL0] !== 1'b1) fail($sformatf("full0 req_ready still low after %0d cycles %s", cycles, what));

    ring_wait(80);
    ring_read(REG_BIST_STATUS, status);
    if (status[3:0] === 4'h2 && running) begin
      bist_expect_results(8'h02, {"80 ring cycles after the end of a run ", what});
    end else if (status[3:0] !== 4'h8 && running) begin
      fail($sformatf("BIST_STATUS reads %h 80 ring cycles after the end of the run, 02 or 08 expected %s", status, what));
    end else if (status[3:0] !== 4'h8) begin
      fail($sformatf("BIST_STATUS reads %h with no run taken, 08 expected %s", status, what));
    end
    ring_write(REG_BIST_CTRL, 8'h00);
    ring_expect(REG_BIST_STATUS, 8'h00, 8'h0F, {"once start is written 0 ", what});
  endtask

  // start written 1 while the core is held in reset, first with the core clock running
  // and then with it stopped through both resets
  task automatic test_core_reset_held_start();
    realtime start;

    start = $realtime;

    // Core reset held for 3 us
    @(posedge ring_clk);
    #(ring_period * 0.3);
    core_reset_assert();
    ring_wait(10);
    ring_write(REG_BIST_CTRL, 8'h01);
    ring_wait(20);
    ring_expect(REG_BIST_STATUS, 8'h08, 8'h0F, "with start written 1 under a core reset");
    ring_wait(120);
    #(ring_period * 0.3);
    core_rst_n = 1'b1;
    bist_held_start_end("a core reset held through the start write");

    // Both resets with the core clock stopped
    ring_acquire();
    core_clock_stopped = 1'b1;
    #(ring_period * 0.3);
    core_reset_assert();
    ring_reset_hold(3);
    core_rst_n = 1'b1;
    ring_lock = 1'b0;
    ring_wait(RING_DEAD_EDGES + 4);
    ring_write(REG_BIST_CTRL, 8'h01);
    ring_wait(20);
    ring_expect(REG_BIST_STATUS, 8'h08, 8'h0F, "with start written 1 while the core clock is stopped after both resets");
    ring_wait(20);
    core_clock_stopped = 1'b0;
    bist_held_start_end("both resets released with the core clock stopped");
    note($sformatf("start under a core reset: %.1f us", ($realtime - start) / 1000.0));
  endtask

  // No run and abort kept once the core is out of reset
  task automatic bist_held_start_end(string what);
    ring_wait(80);
    ring_expect(REG_BIST_STATUS, 8'h08, 8'h0F, {"80 ring cycles after ", what});
    if (req_ready[PORT_FULL0] !== 1'b1) fail($sformatf("full0 req_ready is %b 80 ring cycles after %s", req_ready[PORT_FULL0], what));
    ring_write(REG_BIST_CTRL, 8'h00);
    ring_expect(REG_BIST_STATUS, 8'h00, 8'h0F, {"once start is written 0 after ", what});
  endtask

  // Ring reset alone in mid-traffic
  task automatic test_ring_reset();
    logic [7:0] value;

    recon_percent = 30;
    fill_row_columns = 128;
    fill_auto = 1'b1;
    engines_setup(30, 120, -1);
    engines_enable(1'b1);
    wait_restart_end(2000, "ring reset row start");
    ring_write(REG_SCRATCH, 8'h3C);
    ring_write(REG_BIST_CTRL, 8'h02);
    ring_write(REG_ERR_CTRL, 8'h01);
    ring_wait(6);
    model.set_clear(1'b1);
    wait_core(500);

    // Reset in the middle of a packet, then a packet on the first live edge
    ring_acquire();
    @(posedge ring_clk);
    #(ring_period * 0.1);
    cfg_in_valid = 1'b1;
    cfg_in_data = RING_READ;
    @(posedge ring_clk);
    #(ring_period * 0.1);
    cfg_in_data = 8'h00;
    ring_lock = 1'b0;
    ring_reset_pulse(5, 1'b0);
    cfg_in_valid = 1'b0;
    repeat (RING_DEAD_EDGES - 1) @(posedge ring_clk);
    ring_lock = 1'b0;
    ring_read(REG_SCRATCH, value);
    ring_expect(REG_BIST_CTRL, 8'h00);
    ring_expect(REG_ERR_CTRL, 8'h00);
    ring_expect(REG_ID, ID_VALUE);
    wait_core(1000);

    // The core sees clear low again
    ring_wait(10);
    port_read(PORT_QUARTER, 40, 0);
    wait_core(2000);
    check_error_registers("after a ring reset");
    engines_finish(6000, "reads through the ring reset");
    fill_stop(400);

    // A ring reset in a run stops it
    restart_rise_allowed = 1'b1;
    ring_write(REG_BIST_CTRL, 8'h01);
    bist_wait_busy(400, "run cut by a ring reset");
    ring_wait(40);
    ring_reset_pulse(3);
    restart_rise_allowed = 1'b0;
    ring_wait(RING_DEAD_EDGES + 20);
    ring_expect(REG_BIST_STATUS, 8'h00, 8'h03, "after a ring reset in a run");
    row_from_restart(10, "row after the run cut by a ring reset");
    for (int p = 0; p < PORT_COUNT; p++) random_reads(p, 20);
    wait_ports_idle(2000, "reads after the run cut by a ring reset");

    // Finished run with start at 1, then a ring reset
    bist_run(8'h01, "run before a ring reset");
    row_from_restart(10, "row after the run");
    ring_reset_pulse(4);
    ring_wait(RING_DEAD_EDGES + 2);
    for (int p = 0; p < PORT_COUNT; p++) random_reads(p, 20);
    expect_no_bist(8, "ring reset after a finished run");
    wait_ports_idle(2000, "reads after the ring reset");
    ring_expect(REG_BIST_STATUS, 8'h00, 8'h0F, "after a ring reset");
    check_error_registers("end of the ring reset test");

    // Ring resets timed from the start: the run is cut while it drains, while the banks
    // are set up and while A_BIST_EN rises
    bist_cut_early(1, "run cut while draining");
    bist_cut_early(4, "run cut while setting up");
    bist_cut_early(5, "run cut while enabling");
  endtask

  // The reset comes core_edges core edges after the ring edge that follows the start write
  task automatic bist_cut_early(int core_edges, string what);
    restart_rise_allowed = 1'b1;
    fork
      ring_write(REG_BIST_CTRL, 8'h01);
      begin
        wait (shadow_bist_ctrl[0] === 1'b1);
        repeat (2) @(posedge ring_clk);
        repeat (core_edges) @(posedge core_clk);
        #(core_period * 0.3);
        ring_acquire();
        ring_reset_hold(3);
        ring_lock = 1'b0;
      end
    join
    ring_wait(RING_DEAD_EDGES + 10);
    if (restart_rise_allowed) fail($sformatf("no window restart: %s", what));
    restart_rise_allowed = 1'b0;
    ring_expect(REG_BIST_STATUS, 8'h00, 8'h0F, what);
    row_from_restart(10, what);
    for (int p = 0; p < PORT_COUNT; p++) random_reads(p, 10);
    wait_ports_idle(2000, what);
  endtask

  // Release limit, ranges, request and release at one edge, clear
  task automatic test_errors();
    int unsigned serial;
    int baseline;

    // Column 0 half loaded, so the window's oldest column is 0
    serial = new_serial();
    fill_part(serial, 0, 40, COLUMN_ROWS, 1'b1, COLUMN_ROWS - 1);
    wait_restart_end(2000, "errors row start");
    for (int p = 0; p < PORT_COUNT; p++) begin
      port_release(p, RELEASE_LIMIT + 1);
      wait_ports_idle(100, "releases up to the limit");
      if (model.base[p] != RELEASE_LIMIT) fail($sformatf("%s base is %0d after its releases", port_name(p), model.base[p]));
    end
    check_error_registers("after releases beyond the limit");
    if (model.port_errors[3:0] != 4'hF) fail("the model saw no release error");

    // Reads at base 18 see column 18, so the 19th release moved nothing
    fill_part(serial, 40, 40, COLUMN_ROWS, 1'b0, COLUMN_ROWS - 1);
    for (int c = 1; c < 21; c++) fill_column();
    for (int p = 0; p < PORT_COUNT; p++) begin
      port_read(p, 0, 5);
      port_read(p, level_width(port_level(p)) - 1, 6);
    end
    wait_received(21, 4000, "columns up to 20");
    wait_ports_idle(4000, "reads at base 18");

    // Out of range on each port, in order and at the normal latency
    port_read(PORT_FULL0, 17, 9);
    wait_ports_idle(100, "baseline");
    baseline = int'(last_latency[PORT_FULL0]);
    for (int p = 0; p < PORT_COUNT; p++) begin
      random_reads(p, 2, 1);
      port_read(p, x_limit(p) + 1, 0);
      random_reads(p, 1, 1);
      port_read(p, 0, y_limit(p) + 1);
      port_read(p, 127, 127);
      random_reads(p, 1, 1);
      wait_ports_idle(200, "out of range reads");
      port_read(p, x_limit(p) + 1 + random_below(127 - x_limit(p)), 3, TAG_PAIR + p);
      wait_ports_idle(100, "single out of range read");
      if (tag_latency[p][p] != baseline) fail($sformatf("%s out-of-range read answered after %0d cycles", port_name(p), tag_latency[p][p]));
    end
    check_error_registers("after out-of-range reads");

    // Request and release at one edge, and a release the cycle after
    for (int p = 0; p < PORT_COUNT; p++) begin
      random_reads(p, 3, 1);
      port_read(p, 0, 1);
      port_queue[p][port_queue[p].size() - 1].kind = CMD_READ_RELEASE;
      random_reads(p, 3, 0);
      port_read(p, level_width(port_level(p)), 2);
      port_release(p);
      random_reads(p, 3, 0);
    end
    fill_column();
    fill_column();
    wait_ports_idle(2000, "request and release at one edge");

    // Clear holds every bit at 0, also bits set while it is 1
    ring_write(REG_ERR_CTRL, 8'h01);
    ring_wait(6);
    model.set_clear(1'b1);
    check_error_registers("with clear set");
    port_read(PORT_FULL0, 125, 0);
    wait_ports_idle(100, "error under clear");
    check_error_registers("error raised under clear");
    ring_write(REG_ERR_CTRL, 8'h00);
    ring_wait(6);
    model.set_clear(1'b0);
    check_error_registers("after clear is written 0");
    port_read(PORT_HALF, 65, 0);
    wait_ports_idle(100, "error after clear");
    check_error_registers("error raised after clear");
    if (model.port_errors != 8'h40) fail("the model did not see the last range error alone");
    release_limit_far_read();
  endtask

  // A port at the release limit reads relative column 8, so columns 25 and 26. Their slots
  // hold columns 5 and 6, and the reads wait until the new columns are written there.
  task automatic release_limit_far_read();
    longint answered;

    core_reset_pulse(4);
    row_from_restart(SLOT_COUNT, "far read row start");
    port_release(PORT_FULL0, RELEASE_LIMIT + 1);
    wait_ports_idle(100, "releases to the limit");
    if (model.base[PORT_FULL0] != RELEASE_LIMIT) fail($sformatf("full0 base is %0d after its releases", model.base[PORT_FULL0]));
    answered = response_count[PORT_FULL0];
    port_read(PORT_FULL0, x_limit(PORT_FULL0), 33);
    port_read(PORT_FULL0, 0, 34);
    wait_core(200);
    if (response_count[PORT_FULL0] != answered) fail("full0 answered a read of columns 25 and 26 before they arrived");

    for (int p = PORT_FULL1; p < PORT_COUNT; p++) port_release(p, RELEASE_LIMIT - 1);
    for (int c = SLOT_COUNT; c < RELEASE_LIMIT + WINDOW_COLUMNS; c++) fill_column();
    wait_received(RELEASE_LIMIT + WINDOW_COLUMNS, 4000, "columns up to 26");
    wait_ports_idle(400, "far reads");
    if (last_response_edge[PORT_FULL0] <= column_end_edge[RELEASE_LIMIT + WINDOW_COLUMNS - 1]) begin
      fail("full0 answered before column 26 was complete");
    end
    check_error_registers("after the far reads");
  endtask

  // Registers, forwarding and framing of the ring
  task automatic test_ring();
    logic [7:0] value;
    logic [7:0] bytes [$];
    logic [7:0] received [$];
    logic [7:0] patterns [4] = '{8'h00, 8'hFF, 8'hA5, 8'h5A};

    // Reset values and unmapped addresses
    for (int address = 0; address <= 8'h0F; address++) begin
      ring_read(8'(address), value);
      case (8'(address))
        REG_BIST_STATUS, REG_BIST_FAIL_FULL, REG_BIST_FAIL_LOW, REG_BIST_DIAG, REG_BIST_DIAG_ADDR, REG_ERR_PORT:
          if (value !== 8'h00) fail($sformatf("register %h resets to %h", address, value));
        REG_ERR_STATUS:
          if (value !== 8'h04) fail($sformatf("ERR_STATUS is %h before the first row start", value));
        default: ;
      endcase
    end
    foreach (patterns[i]) begin
      ring_read(8'h10 << (i % 4), value);
      ring_read(8'hF0 | 8'(i), value);
    end

    // Read-write registers
    foreach (patterns[i]) begin
      ring_write(REG_SCRATCH, patterns[i]);
      ring_read(REG_SCRATCH, value);
    end
    ring_write(REG_BIST_CTRL, 8'h02);
    ring_read(REG_BIST_CTRL, value);
    ring_write(REG_BIST_CTRL, 8'h00);
    ring_read(REG_BIST_CTRL, value);
    ring_write(REG_ERR_CTRL, 8'h01);
    ring_read(REG_ERR_CTRL, value);
    ring_write(REG_ERR_CTRL, 8'h00);
    ring_read(REG_ERR_CTRL, value);

    // Writes to read-only and unmapped addresses change nothing
    ring_write(REG_SCRATCH, 8'h66);
    for (int address = 0; address <= 8'h0F; address++) begin
      if (address != REG_SCRATCH && address != REG_BIST_CTRL && address != REG_ERR_CTRL) ring_write(8'(address), 8'hFF);
    end
    ring_write(8'h80, 8'h12);
    ring_write(8'hFF, 8'h34);
    ring_expect(REG_ID, ID_VALUE);
    ring_read(REG_SCRATCH, value);
    ring_expect(REG_BIST_STATUS, 8'h00);
    ring_expect(REG_BIST_FAIL_FULL, 8'h00);
    ring_expect(REG_BIST_FAIL_LOW, 8'h00);
    ring_expect(REG_BIST_DIAG, 8'h00);
    ring_expect(REG_BIST_DIAG_ADDR, 8'h00);
    ring_expect(REG_ERR_PORT, 8'h00);
    ring_read(8'h80, value);
    ring_read(8'hFF, value);

    // Packets for other nodes and packets already served pass on
    ring_packet(RING_WRITE, 8'h01, REG_SCRATCH, 8'h99, value);
    ring_packet(RING_WRITE, 8'h05, REG_SCRATCH, 8'h98, value);
    ring_packet(RING_READ, 8'h02, REG_ID, 8'h37, value);
    if (value !== 8'h37) fail($sformatf("a read for another node came back with data %h", value));
    ring_packet(RING_READ, 8'hFF, REG_ID, 8'h21, value);
    ring_packet(RING_WRITE | 8'h80, 8'h00, REG_SCRATCH, 8'h97, value);
    ring_packet(RING_READ | 8'h80, 8'h00, REG_ID, 8'h44, value);
    if (value !== 8'h44) fail($sformatf("a served read was answered again with %h", value));
    ring_read(REG_SCRATCH, value);
    if (value !== 8'h66) fail("a packet for another node wrote SCRATCH");

    // Back-to-back packets
    bytes = '{RING_WRITE, 8'h00, REG_SCRATCH, 8'h11,
              RING_READ, 8'h00, REG_SCRATCH, 8'h00,
              RING_READ, 8'h03, REG_SCRATCH, 8'h00,
              RING_READ, 8'h00, REG_ID, 8'h00,
              RING_WRITE, 8'h00, REG_SCRATCH, 8'h22};
    ring_transfer(bytes, received);
    if (received.size() != 20 || received[7] !== 8'h11 || received[11] !== 8'h00 || received[15] !== ID_VALUE) begin
      fail("back-to-back packets were not served one by one");
    end
    ring_read(REG_SCRATCH, value);

    // A gap restarts the byte count
    bytes = '{RING_READ, 8'h03, REG_SCRATCH};
    ring_transfer(bytes, received);
    bytes = '{RING_WRITE, 8'h00, REG_SCRATCH, 8'h77};
    ring_transfer(bytes, received);
    ring_read(REG_SCRATCH, value);
    bytes = '{RING_WRITE};
    ring_transfer(bytes, received);
    bytes = '{RING_WRITE, 8'h00, REG_SCRATCH, 8'h78};
    ring_transfer(bytes, received);
    ring_read(REG_SCRATCH, value);
    if (value !== 8'h78) fail("a packet after a fragment was not served");

    // The register ring goes on while the core works
    row_from_restart(10, "ring test row");
    ring_expect(REG_ERR_STATUS, 8'h00);
    for (int p = 0; p < PORT_COUNT; p++) random_reads(p, 20);
    for (int i = 0; i < 10; i++) begin
      ring_write(REG_SCRATCH, 8'(i * 37));
      ring_read(REG_SCRATCH, value);
    end
    wait_ports_idle(2000, "reads during ring traffic");
    ring_capture_frames();
  endtask

  // The ring node in test mode with scan_enable low, so every frame is a capture frame. The
  // ring gate follows group 3, and in a capture frame every group takes the phase-0 edge, the
  // edge after which scan_frame toggles. cfg_out_valid and cfg_out_data may therefore change
  // only just after a rising test_clk edge at which scan_frame toggles, and each byte leaves one
  // frame after it was taken.
  task automatic ring_capture_frames();
    localparam int PACKETS = 4;
    logic [7:0] sent [$];
    logic [7:0] expected [$];
    logic [7:0] forwarded [$];
    logic [8:0] out_before;
    logic       frame_before;
    bit         rising;
    bit         done;
    int         changes;
    int         misplaced;

    // Packets for other nodes only, because the serving mark on bit 7 follows cfg_in_data
    // within the cycle and would change the output between edges
    for (int i = 0; i < PACKETS; i++) begin
      logic [7:0] packet [4];
      packet[0] = i % 2 == 0 ? RING_WRITE : RING_READ;
      packet[1] = 8'(1 + random_below(255));
      packet[2] = 8'(random_below(256));
      packet[3] = 8'(random_below(256));
      foreach (packet[b]) begin
        sent.push_back(packet[b]);
        expected.push_back(b == 1 ? packet[b] - 8'h01 : packet[b]);
      end
    end

    // Test mode entry. test_mode changes only under both resets and with test_clk stopped
    // low, because the root multiplexers are plain cells and would pass a short pulse.
    ring_acquire();
    checks_armed = 1'b0;
    ring_checks_armed = 1'b0;
    core_reset_assert();
    ring_rst_n = 1'b0;
    shadow_defaults();
    model.ring_reset();
    test_clock_stopped = 1'b1;
    wait (test_clk === 1'b0);
    #(test_period);
    test_mode = 1'b1;
    scan_enable = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    #(test_period);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(test_period);
    test_clock_stopped = 1'b0;

    // Sampled 1 ns after every test_clk edge, so a change is charged to the edge before it
    done = 1'b0;
    changes = 0;
    misplaced = 0;
    fork
      begin
        @(posedge test_clk);
        #1.0;
        out_before = {cfg_out_valid, cfg_out_data};
        frame_before = scan_frame;
        while (!done) begin
          @(test_clk);
          rising = test_clk === 1'b1;
          #1.0;
          if ({cfg_out_valid, cfg_out_data} !== out_before) begin
            changes++;
            if (!rising || scan_frame === frame_before) begin
              misplaced++;
              if (misplaced == 1) begin
                fail($sformatf("cfg_out_valid %b cfg_out_data %h changed at a %s test_clk edge %s in a capture frame",
                               cfg_out_valid, cfg_out_data, rising ? "rising" : "falling",
                               scan_frame === frame_before ? "without a scan_frame toggle" : "with a scan_frame toggle"));
              end
            end
          end
          if (rising && scan_frame !== frame_before && cfg_out_valid === 1'b1) forwarded.push_back(cfg_out_data);
          out_before = {cfg_out_valid, cfg_out_data};
          frame_before = scan_frame;
        end
      end
      begin
        foreach (sent[i]) begin
          cfg_in_valid = 1'b1;
          cfg_in_data = sent[i];
          @(scan_frame);
          #(test_period * 0.3);
        end
        cfg_in_valid = 1'b0;
        cfg_in_data = '0;
        repeat (2) @(scan_frame);
        #(test_period * 0.3);
        done = 1'b1;
      end
    join

    if (misplaced > 1) fail($sformatf("%0d of %0d changes of cfg_out came off the phase-0 edge", misplaced, changes));
    if (forwarded.size() != expected.size()) begin
      fail($sformatf("the ring node forwarded %0d bytes in capture frames, %0d expected", forwarded.size(), expected.size()));
    end else begin
      foreach (expected[i]) begin
        if (forwarded[i] !== expected[i]) fail($sformatf("ring byte %0d left as %h in a capture frame, %h expected", i, forwarded[i], expected[i]));
      end
    end

    // Functional mode again
    test_clock_stopped = 1'b1;
    wait (test_clk === 1'b0);
    #(test_period);
    core_reset_assert();
    ring_rst_n = 1'b0;
    #(test_period);
    test_mode = 1'b0;
    power_on_reset();
    test_clock_stopped = 1'b0;
    ring_lock = 1'b0;
    ring_expect(REG_ID, ID_VALUE, 8'hFF, "after test mode");
  endtask

  // Random mix with the scoreboard
  task automatic test_random();
    int event_kind;
    int unsigned serial;
    bit bist_done;

    recon_percent = 25;
    fill_row_columns = 24;
    fill_gap_percent = 10;
    fill_auto = 1'b1;
    engines_setup(12, 16, -1);
    for (int p = 0; p < PORT_COUNT; p++) begin
      engine_reads[p] = 8 + random_below(24);
      engine_habit[p] = random_below(2);
      engine_pause[p] = random_below(15);
      engine_restart_reads[p] = 1'b1;
      engine_random[p] = new(seed * 977 + 31 * p + 1);
    end
    engine_first_col8[PORT_QUARTER] = 1'b1;
    engines_enable(1'b1);
    ring_background_on = 1'b1;
    // A port past a row end waits for the slowest engine to catch up a whole window
    for (int p = 0; p < PORT_COUNT; p++) progress_limit[p] = 12000;
    wait_restart_end(2000, "random row start");
    bist_done = 1'b0;

    for (int step = 0; step < 22; step++) begin
      wait_core(600 + random_below(900));
      event_kind = random_below(10);
      case (event_kind)
        0: begin
          fill_auto = 1'b0;
          wait_fill_idle(8000, "random short column");
          fill_column(1'b0, 1 + random_below(79));
          fill_auto = 1'b1;
        end
        1: begin
          fill_auto = 1'b0;
          wait_fill_idle(8000, "random long column");
          fill_column(1'b0, 81 + random_below(5), 200);
          fill_auto = 1'b1;
        end
        2: begin
          core_reset_pulse(2 + random_below(8), random_below(2));
        end
        3: begin
          ring_reset_pulse(2 + random_below(5));
        end
        4: begin
          int p;
          p = random_below(PORT_COUNT);
          if (!model.restart) port_read(p, x_limit(p) + 1 + random_below(127 - x_limit(p)), random_below(128));
        end
        5: begin
          for (int p = 0; p < PORT_COUNT; p++) begin
            engine_hold[p] = random_below(200);
            engine_pause[p] = random_below(30);
          end
        end
        6: begin
          fill_hold = 1'b1;
          wait_core(random_below(300));
          fill_hold = 1'b0;
        end
        7: begin
          if (!bist_done) begin
            bist_done = 1'b1;
            ring_background_on = 1'b0;
            bist_run(8'(1 + 2 * random_below(2)), "random run");
            ring_write(REG_BIST_CTRL, 8'h00);
            ring_background_on = 1'b1;
          end
        end
        8: begin
          ring_background_on = 1'b0;
          check_error_registers("random check");
          ring_background_on = 1'b1;
        end
        default: begin
          fill_gap_percent = random_below(40);
        end
      endcase
    end
    ring_background_on = 1'b0;
    for (int p = 0; p < PORT_COUNT; p++) begin
      engine_hold[p] = 0;
      engine_pause[p] = 0;
    end
    engines_finish(12000, "random end");
    fill_stop(400);
    recon_percent = 0;
    check_error_registers("end of the random run");
    note($sformatf("random run: %0d restarts, %0d columns, reads %0d/%0d/%0d/%0d", model.restarts, model.columns_completed,
                   response_count[0], response_count[1], response_count[2], response_count[3]));
  endtask

  // ---------------------------------------------------------------------------
  // One process a test, so no process holds the code of them all

  bit test_started;
  bit test_finished;

  initial begin wait (test_started); if (test_name == "workload") begin test_workload(); test_finished = 1'b1; end end
  initial begin wait (test_started); if (test_name == "conflict") begin test_conflict(); test_finished = 1'b1; end end
  initial begin wait (test_started); if (test_name == "backpressure") begin test_backpressure(); test_finished = 1'b1; end end
  initial begin wait (test_started); if (test_name == "ahead") begin test_ahead(); test_finished = 1'b1; end end
  initial begin
    wait (test_started);
    if (test_name == "bist") begin
      test_bist();
      test_bist_stop_at_done();
      test_bist_restart();
      test_finished = 1'b1;
    end
  end
  initial begin wait (test_started); if (test_name == "framing") begin test_framing(); test_finished = 1'b1; end end
  initial begin wait (test_started); if (test_name == "recon") begin test_recon(); test_finished = 1'b1; end end
  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_core_reset_clear();
      test_core_reset_abort();
      test_core_reset_results();
      test_core_reset_open();
      test_core_reset_held_start();
      test_finished = 1'b1;
    end
  end
  initial begin wait (test_started); if (test_name == "ring_reset") begin test_ring_reset(); test_finished = 1'b1; end end
  initial begin wait (test_started); if (test_name == "errors") begin test_errors(); test_finished = 1'b1; end end
  initial begin wait (test_started); if (test_name == "ring") begin test_ring(); test_finished = 1'b1; end end
  initial begin wait (test_started); if (test_name == "random") begin test_random(); test_finished = 1'b1; end end

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin : main
    longint watchdog_ns;

    core_period = 7.5;
    ring_period = 20.0;
    test_period = 10.0;
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    bench_random = new(32'h1234_5678 ^ (seed * 32'h9E37_79B9));

    error_count = 0;
    finished = 1'b0;
    test_started = 1'b0;
    test_finished = 1'b0;
    core_edge = 0;
    checks_armed = 1'b0;
    ring_checks_armed = 1'b0;
    core_live_edges = 0;
    ring_live_edges = 0;
    restart_rise_allowed = 1'b0;
    restart_begin_edge = 0;
    restart_end_edge = 0;
    restart_generation = 0;
    last_model_restart = 1'b1;
    restart_changed_time = 0;
    for (int p = 0; p < PORT_COUNT; p++) progress_limit[p] = 4000;
    beats_accepted = 0;
    beats_pushed = 0;
    record_readiness = 1'b0;
    bist_may_hold = 1'b0;
    bist_release_edge = 0;
    for (int p = 0; p < PORT_COUNT; p++) begin
      offer_age[p] = 0;
      accept_count[p] = 0;
      response_count[p] = 0;
      last_latency[p] = 0;
      probe_edge[p] = 0;
      last_response_edge[p] = 0;
      expect_latency[p] = 0;
      drive_tag[p] = TAG_NONE;
      barrier_arrived[p] = 1'b0;
      engine_on[p] = 1'b0;
      engine_total[p] = 0;
      engine_strips[p] = 0;
      engine_generation[p] = 0;
      engine_random[p] = new(seed * 7919 + 104729 * (p + 1));
      for (int m = 0; m < 256; m++) mb_done_edge[p][m] = 0;
      for (int t = 0; t < 256; t++) tag_latency[p][t] = -1;
    end
    for (int p = 0; p <= PORT_COUNT; p++) ready_rise_edge[p] = -1;
    for (int c = 0; c < STORE_COLUMNS; c++) begin
      column_start_edge[c] = -1;
      column_end_edge[c] = -1;
    end
    log_responses = 1'b0;
    foreach (barrier_arrivals[i]) begin
      barrier_arrivals[i] = 0;
      barrier_complete_edge[i] = 0;
    end
    engines_setup(16, 120, -1);
    fill_serial = 0;
    fill_auto = 1'b0;
    fill_row_columns = 128;
    fill_gap_percent = 0;
    fill_column_in_row = 0;
    fill_new_row = 1'b0;
    fill_hold = 1'b0;
    recon_percent = 0;
    recon_edges = 0;
    recon_have_last = 1'b0;
    recon_beats_in = 0;
    recon_beats_out = 0;
    for (int i = 0; i < 2; i++) begin
      recon_history_valid[i] = 1'b0;
      recon_history_data[i] = '0;
    end
    ring_lock = 1'b0;
    ring_background_on = 1'b0;
    ring_previous_valid = 1'b0;
    ring_count = 0;
    shadow_defaults();
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    test_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    case (test_name)
      "workload": watchdog_ns = 400_000;
      "ahead", "random": watchdog_ns = 600_000;
      "bist": watchdog_ns = 800_000;
      "core_reset": watchdog_ns = 1_000_000;
      default: watchdog_ns = 400_000;
    endcase
    fork
      begin
        #(real'(watchdog_ns));
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
        finish_bench();
      end
      begin
        forever begin
          @(posedge core_clk);
          if (error_count >= MAX_ERRORS) finish_bench();
        end
      end
    join_none

    power_on_reset();
    note($sformatf("test %s, seed %0d, core clock %.3f ns", test_name, seed, core_period));
    case (test_name)
      "workload", "conflict", "backpressure", "ahead", "bist", "framing", "recon", "core_reset", "ring_reset",
      "errors", "ring", "random": begin
        test_started = 1'b1;
        wait (test_finished);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(20);
    if (model.outstanding() != 0) fail($sformatf("%0d responses never came", model.outstanding()));
    if (scan_frame !== 1'b0) fail("scan_frame toggles outside test mode");
    finish_bench();
  end

endmodule
