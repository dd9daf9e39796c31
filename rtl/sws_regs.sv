// Configuration and status registers on the ring clock, with their core crossings.
// Control bits reach the core through two-flop synchronizers and status bits come back
// the same way, except the BIST results, which the core holds while done is high and
// which are captured here once, in the first ring cycle that sees done, and then held
// until start is written 0. The ring tracks each run that software opens, so done and
// abort describe that run, and a core reset ends it here even when the core's own busy
// was too short to cross.
module sws_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n_ring,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [7:0]  reg_wdata,
  output logic [7:0]  reg_rdata,
  output logic        bist_start,
  output logic        bist_checkerboard,
  output logic        err_clear,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [13:0] bist_fail_banks,
  input  logic [3:0]  bist_diag_bank,
  input  logic [2:0]  bist_diag_element,
  input  logic [7:0]  bist_diag_addr,
  input  logic        err_short,
  input  logic        err_long,
  input  logic        restarting,
  input  logic [3:0]  err_release,
  input  logic [3:0]  err_range
);

  localparam logic [7:0] ID_ADDR             = 8'h00;
  localparam logic [7:0] SCRATCH_ADDR        = 8'h01;
  localparam logic [7:0] BIST_CTRL_ADDR      = 8'h02;
  localparam logic [7:0] BIST_STATUS_ADDR    = 8'h03;
  localparam logic [7:0] BIST_FAIL_FULL_ADDR = 8'h04;
  localparam logic [7:0] BIST_FAIL_LOW_ADDR  = 8'h05;
  localparam logic [7:0] BIST_DIAG_ADDR      = 8'h06;
  localparam logic [7:0] BIST_DIAG_ADDR_ADDR = 8'h07;
  localparam logic [7:0] ERR_CTRL_ADDR       = 8'h08;
  localparam logic [7:0] ERR_STATUS_ADDR     = 8'h09;
  localparam logic [7:0] ERR_PORT_ADDR       = 8'h0A;

  localparam logic [7:0] BLOCK_ID = 8'h5A;

  logic [7:0]  scratch_q;
  logic        start_q;
  logic        checkerboard_q;
  logic        clear_q;
  logic        start_request_q;
  logic        ctrl_write;
  logic        run_start;
  logic        run_stop;

  logic        busy_sync;
  logic        done_sync;
  logic        busy_sync_q;
  logic        done_sync_q;
  logic        core_reset_seen;
  logic        run_open_q;
  logic        run_busy_q;
  logic [2:0]  commit_q;
  logic        done_accept;
  logic        run_lost;
  logic        done_q;
  logic        abort_q;

  logic        fail_q;
  logic [13:0] fail_banks_q;
  logic [3:0]  diag_bank_q;
  logic [2:0]  diag_element_q;
  logic [7:0]  diag_addr_q;

  logic        short_sync;
  logic        long_sync;
  logic        restarting_sync;
  logic [3:0]  release_sync;
  logic [3:0]  range_sync;

  // Writable registers
  assign ctrl_write = reg_write && (reg_addr == BIST_CTRL_ADDR);
  assign run_start = ctrl_write && reg_wdata[0] && !start_q;
  assign run_stop = ctrl_write && !reg_wdata[0];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      scratch_q      <= 8'd0;
      start_q        <= 1'b0;
      checkerboard_q <= 1'b0;
      clear_q        <= 1'b0;
    end else if (reg_write) begin
      if (reg_addr == SCRATCH_ADDR) begin
        scratch_q <= reg_wdata;
      end
      if (ctrl_write) begin
        start_q        <= reg_wdata[0];
        checkerboard_q <= reg_wdata[1];
      end
      if (reg_addr == ERR_CTRL_ADDR) begin
        clear_q <= reg_wdata[0];
      end
    end
  end

  // Control to the core
  // start is sent one ring cycle after checkerboard, so a write of both bits never lets
  // the core take the start before the checkerboard bit has crossed. The synchronizer has
  // no reset, because a core reset alone keeps these registers and the core must see
  // their values from its first live edge. A start left at 1 through a core reset starts
  // nothing, since the engine arms only on a low start.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      start_request_q <= 1'b0;
    end else begin
      start_request_q <= start_q;
    end
  end

  sws_sync #(
    .WIDTH (3),
    .RESET (1'b0)
  ) u_control_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     ({clear_q, checkerboard_q, start_request_q}),
    .q     ({err_clear, bist_checkerboard, bist_start})
  );

  // BIST status from the core
  sws_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({bist_done, bist_busy}),
    .q     ({done_sync, busy_sync})
  );

  // Core reset seen on the ring clock
  // core_rst_n_ring falls at once with the core reset, so it is synchronized again before
  // any register here uses it.
  sws_sync #(
    .WIDTH (1)
  ) u_core_reset_seen_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (!core_rst_n_ring),
    .q     (core_reset_seen)
  );

  // Run tracking
  // A run is open from the write that raises start until its done is kept, start is
  // written 0 or a core reset is seen. Only a done that follows a rise of busy within the
  // open run is taken, so a late done of a stopped run is never read as the next run's. The
  // results are captured with that done, and kept only if no core reset is seen in the
  // next three ring cycles, the longest a reset that cleared them before the capture
  // takes to show here.
  assign done_accept = done_sync && !done_sync_q && run_open_q && run_busy_q && commit_q == 3'd0;
  assign run_lost = run_open_q && (run_stop || core_reset_seen);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      busy_sync_q <= 1'b0;
      done_sync_q <= 1'b0;
      run_open_q  <= 1'b0;
      run_busy_q  <= 1'b0;
      commit_q    <= 3'd0;
    end else begin
      busy_sync_q <= busy_sync;
      done_sync_q <= done_sync;
      if (run_start) begin
        run_open_q <= 1'b1;
        run_busy_q <= 1'b0;
        commit_q   <= 3'd0;
      end else if (run_lost || commit_q[2]) begin
        run_open_q <= 1'b0;
        run_busy_q <= 1'b0;
        commit_q   <= 3'd0;
      end else begin
        if (run_open_q && busy_sync && !busy_sync_q) begin
          run_busy_q <= 1'b1;
        end
        if (done_accept) begin
          commit_q <= 3'd1;
        end else begin
          commit_q <= {commit_q[1:0], 1'b0};
        end
      end
    end
  end

  // BIST results
  // The core holds them from the rise of done until its next run, so one capture in the
  // first ring cycle of synchronized done is clear of any change. They read 0 until done
  // is set, and then hold until start is written 0, through a core reset too.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      done_q         <= 1'b0;
      fail_q         <= 1'b0;
      fail_banks_q   <= 14'd0;
      diag_bank_q    <= 4'd0;
      diag_element_q <= 3'd0;
      diag_addr_q    <= 8'd0;
    end else if (run_start || run_stop) begin
      done_q         <= 1'b0;
      fail_q         <= 1'b0;
      fail_banks_q   <= 14'd0;
      diag_bank_q    <= 4'd0;
      diag_element_q <= 3'd0;
      diag_addr_q    <= 8'd0;
    end else if (done_accept) begin
      fail_q         <= bist_fail;
      fail_banks_q   <= bist_fail_banks;
      diag_bank_q    <= bist_diag_bank;
      diag_element_q <= bist_diag_element;
      diag_addr_q    <= bist_diag_addr;
    end else if (commit_q[2] && !run_lost) begin
      done_q         <= 1'b1;
    end
  end

  // Abort
  // Set when a write of start 0 or a core reset ends an open run, and cleared by any
  // other write to BIST_CTRL. A ring reset ends a run in the core without one.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      abort_q <= 1'b0;
    end else if (run_lost) begin
      abort_q <= 1'b1;
    end else if (ctrl_write) begin
      abort_q <= 1'b0;
    end
  end

  // Error bits from the core
  sws_sync #(
    .WIDTH (11)
  ) u_error_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({err_range, err_release, restarting, err_long, err_short}),
    .q     ({range_sync, release_sync, restarting_sync, long_sync, short_sync})
  );

  // Read data
  always_comb begin
    case (reg_addr)
      ID_ADDR:             reg_rdata = BLOCK_ID;
      SCRATCH_ADDR:        reg_rdata = scratch_q;
      BIST_CTRL_ADDR:      reg_rdata = {6'd0, checkerboard_q, start_q};
      BIST_STATUS_ADDR:    reg_rdata = {4'd0, abort_q, fail_q && done_q, done_q, busy_sync};
      BIST_FAIL_FULL_ADDR: reg_rdata = done_q ? fail_banks_q[7:0] : 8'd0;
      BIST_FAIL_LOW_ADDR:  reg_rdata = done_q ? {2'd0, fail_banks_q[13:8]} : 8'd0;
      BIST_DIAG_ADDR:      reg_rdata = done_q ? {1'b0, diag_element_q, diag_bank_q} : 8'd0;
      BIST_DIAG_ADDR_ADDR: reg_rdata = done_q ? diag_addr_q : 8'd0;
      ERR_CTRL_ADDR:       reg_rdata = {7'd0, clear_q};
      ERR_STATUS_ADDR:     reg_rdata = {5'd0, restarting_sync, long_sync, short_sync};
      ERR_PORT_ADDR:       reg_rdata = {range_sync, release_sync};
      default:             reg_rdata = 8'd0;
    endcase
  end

endmodule
