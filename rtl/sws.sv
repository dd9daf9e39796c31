// Saraghrar-SWS search-window store
//
// The fill writes reference columns into eight full-resolution banks, and two decimators write
// the half- and quarter-resolution copies into four and two more. Four read ports share the banks
// through one arbiter per bank set, under a window controller that owns the column slots. The
// memory BIST, the register ring and the reconstruction pipeline sit beside the datapath.
module sws (
  input  logic           core_clk,
  input  logic           ring_clk,
  input  logic           test_clk,
  input  logic           core_rst_n,
  input  logic           ring_rst_n,
  input  logic           test_mode,
  input  logic           scan_enable,
  // Scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]    scan_out,
  output logic           scan_frame,

  input  logic           rd_full0_req_valid,
  output logic           rd_full0_req_ready,
  input  logic [6:0]     rd_full0_req_x,
  input  logic [6:0]     rd_full0_req_y,
  input  logic           rd_full0_release,
  output logic           rd_full0_rsp_valid,
  output logic [191:0]   rd_full0_rsp_data,

  input  logic           rd_full1_req_valid,
  output logic           rd_full1_req_ready,
  input  logic [6:0]     rd_full1_req_x,
  input  logic [6:0]     rd_full1_req_y,
  input  logic           rd_full1_release,
  output logic           rd_full1_rsp_valid,
  output logic [191:0]   rd_full1_rsp_data,

  input  logic           rd_half_req_valid,
  output logic           rd_half_req_ready,
  input  logic [6:0]     rd_half_req_x,
  input  logic [6:0]     rd_half_req_y,
  input  logic           rd_half_release,
  output logic           rd_half_rsp_valid,
  output logic [63:0]    rd_half_rsp_data,

  input  logic           rd_quarter_req_valid,
  output logic           rd_quarter_req_ready,
  input  logic [6:0]     rd_quarter_req_x,
  input  logic [6:0]     rd_quarter_req_y,
  input  logic           rd_quarter_release,
  output logic           rd_quarter_rsp_valid,
  output logic [31:0]    rd_quarter_rsp_data,

  output logic           rd_restart,

  input  logic           fill_tvalid,
  output logic           fill_tready,
  input  logic [127:0]   fill_tdata,
  input  logic           fill_tlast,
  input  logic           fill_tuser,

  input  logic           recon_in_valid,
  input  logic [255:0]   recon_in_data,
  output logic           recon_out_valid,
  output logic [255:0]   recon_out_data,

  input  logic           cfg_in_valid,
  input  logic [7:0]     cfg_in_data,
  output logic           cfg_out_valid,
  output logic [7:0]     cfg_out_data
);

  // Scan group of each unit, balanced on the flop counts of synthesis
  localparam int GROUP_FULL0_PORT = 0;
  localparam int GROUP_FULL1_PORT = 1;
  localparam int GROUP_HALF_PORT = 3;
  localparam int GROUP_QUARTER_PORT = 3;
  localparam int GROUP_WINDOW = 0;
  localparam int GROUP_EVEN_BANKS = 0;
  localparam int GROUP_ODD_BANKS = 1;
  localparam int GROUP_HALF_BANKS = 3;
  localparam int GROUP_QUARTER_BANKS = 3;
  localparam int GROUP_FILL = 2;
  localparam int GROUP_HALF_DECIMATE = 2;
  localparam int GROUP_QUARTER_DECIMATE = 2;
  localparam int GROUP_MBIST = 1;
  localparam int GROUP_REGS = 3;

  // Two bits per 16-bit reconstruction lane, lane 0 in the low bits: lanes 0, 1 and 5 in group 0,
  // 2 to 4 in group 1, 6 and 7 in group 2 and 8 to 15 in group 3
  localparam logic [31:0] RECON_LANE_GROUP = 32'hFFFF_A150;

  // Clocks and resets
  logic [3:0] core_group_clk;
  logic       ring_group_clk;
  logic       rst_n;
  logic       ring_rst_n_sync;
  logic       core_rst_n_ring;

  // The flow connects scan_shift to the scan enable of every scan flop
  /* verilator lint_off UNUSEDSIGNAL */
  logic       scan_shift;
  /* verilator lint_on UNUSEDSIGNAL */

  sws_clocking u_clocking (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .test_clk        (test_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_enable     (scan_enable),
    .core_group_clk  (core_group_clk),
    .ring_group_clk  (ring_group_clk),
    .core_rst_n_sync (rst_n),
    .ring_rst_n_sync (ring_rst_n_sync),
    .core_rst_n_ring (core_rst_n_ring),
    .scan_shift      (scan_shift),
    .scan_frame      (scan_frame)
  );

  assign scan_out = '0;

  // Window
  logic        hold;
  logic        idle;
  logic        restart;
  logic [3:0]  head_slot;
  logic        head_free;
  logic [4:0]  oldest_column;
  logic [49:0] slot_column;
  logic [29:0] slot_open;
  logic        allocate;
  logic        framing_error;
  logic        restart_end;
  logic        open_full;
  logic        open_half;
  logic        open_quarter;
  logic [19:0] port_hold_column;
  logic [3:0]  reads_in_flight;

  sws_window u_window (
    .clk              (core_group_clk[GROUP_WINDOW]),
    .rst_n            (rst_n),
    .hold             (hold),
    .allocate         (allocate),
    .framing_error    (framing_error),
    .restart_end      (restart_end),
    .open_level       ({open_quarter, open_half, open_full}),
    .port_hold_column (port_hold_column),
    .reads_in_flight  (reads_in_flight),
    .head_slot        (head_slot),
    .head_free        (head_free),
    .oldest_column    (oldest_column),
    .slot_column      (slot_column),
    .slot_open        (slot_open),
    .restart          (restart),
    .idle             (idle)
  );

  assign rd_restart = restart;

  // Read ports
  logic         err_clear;
  logic [3:0]   err_range;
  logic [3:0]   err_release;

  logic         full0_read_valid;
  logic         full0_read_parity;
  logic [3:0]   full0_read_banks;
  logic [31:0]  full0_read_address;
  logic         full0_read_grant;
  logic         full0_read_pending;
  logic         full1_read_valid;
  logic         full1_read_parity;
  logic [3:0]   full1_read_banks;
  logic [31:0]  full1_read_address;
  logic         full1_read_grant;
  logic         full1_read_pending;
  logic         half_read_valid;
  logic [3:0]   half_read_banks;
  logic [31:0]  half_read_address;
  logic         half_read_grant;
  logic         half_read_pending;
  logic         quarter_read_valid;
  logic [1:0]   quarter_read_banks;
  logic [15:0]  quarter_read_address;
  logic         quarter_read_grant;
  logic         quarter_read_pending;

  logic [511:0] full_bank_data;
  logic [127:0] half_bank_data;
  logic [63:0]  quarter_bank_data;

  /* verilator lint_off PINCONNECTEMPTY */
  sws_read_port #(.LEVEL(0)) u_full0_port (
    .clk             (core_group_clk[GROUP_FULL0_PORT]),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .req_valid       (rd_full0_req_valid),
    .req_ready       (rd_full0_req_ready),
    .req_x           (rd_full0_req_x),
    .req_y           (rd_full0_req_y),
    .release_column  (rd_full0_release),
    .rsp_valid       (rd_full0_rsp_valid),
    .rsp_data        (rd_full0_rsp_data),
    .restart         (restart),
    .hold            (hold),
    .oldest_column   (oldest_column),
    .slot_column     (slot_column),
    .slot_open       (slot_open[9:0]),
    .hold_column     (port_hold_column[4:0]),
    .read_valid      (full0_read_valid),
    .read_parity     (full0_read_parity),
    .read_banks      (full0_read_banks),
    .read_address    (full0_read_address),
    .read_grant      (full0_read_grant),
    .read_pending    (full0_read_pending),
    .bank_data       (full_bank_data),
    .reads_in_flight (reads_in_flight[0]),
    .err_clear       (err_clear),
    .err_range       (err_range[0]),
    .err_release     (err_release[0])
  );

  sws_read_port #(.LEVEL(0)) u_full1_port (
    .clk             (core_group_clk[GROUP_FULL1_PORT]),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .req_valid       (rd_full1_req_valid),
    .req_ready       (rd_full1_req_ready),
    .req_x           (rd_full1_req_x),
    .req_y           (rd_full1_req_y),
    .release_column  (rd_full1_release),
    .rsp_valid       (rd_full1_rsp_valid),
    .rsp_data        (rd_full1_rsp_data),
    .restart         (restart),
    .hold            (hold),
    .oldest_column   (oldest_column),
    .slot_column     (slot_column),
    .slot_open       (slot_open[9:0]),
    .hold_column     (port_hold_column[9:5]),
    .read_valid      (full1_read_valid),
    .read_parity     (full1_read_parity),
    .read_banks      (full1_read_banks),
    .read_address    (full1_read_address),
    .read_grant      (full1_read_grant),
    .read_pending    (full1_read_pending),
    .bank_data       (full_bank_data),
    .reads_in_flight (reads_in_flight[1]),
    .err_clear       (err_clear),
    .err_range       (err_range[1]),
    .err_release     (err_release[1])
  );

  sws_read_port #(.LEVEL(1)) u_half_port (
    .clk             (core_group_clk[GROUP_HALF_PORT]),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .req_valid       (rd_half_req_valid),
    .req_ready       (rd_half_req_ready),
    .req_x           (rd_half_req_x),
    .req_y           (rd_half_req_y),
    .release_column  (rd_half_release),
    .rsp_valid       (rd_half_rsp_valid),
    .rsp_data        (rd_half_rsp_data),
    .restart         (restart),
    .hold            (hold),
    .oldest_column   (oldest_column),
    .slot_column     (slot_column),
    .slot_open       (slot_open[19:10]),
    .hold_column     (port_hold_column[14:10]),
    .read_valid      (half_read_valid),
    .read_parity     (),
    .read_banks      (half_read_banks),
    .read_address    (half_read_address),
    .read_grant      (half_read_grant),
    .read_pending    (half_read_pending),
    .bank_data       (half_bank_data),
    .reads_in_flight (reads_in_flight[2]),
    .err_clear       (err_clear),
    .err_range       (err_range[2]),
    .err_release     (err_release[2])
  );

  sws_read_port #(.LEVEL(2)) u_quarter_port (
    .clk             (core_group_clk[GROUP_QUARTER_PORT]),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .req_valid       (rd_quarter_req_valid),
    .req_ready       (rd_quarter_req_ready),
    .req_x           (rd_quarter_req_x),
    .req_y           (rd_quarter_req_y),
    .release_column  (rd_quarter_release),
    .rsp_valid       (rd_quarter_rsp_valid),
    .rsp_data        (rd_quarter_rsp_data),
    .restart         (restart),
    .hold            (hold),
    .oldest_column   (oldest_column),
    .slot_column     (slot_column),
    .slot_open       (slot_open[29:20]),
    .hold_column     (port_hold_column[19:15]),
    .read_valid      (quarter_read_valid),
    .read_parity     (),
    .read_banks      (quarter_read_banks),
    .read_address    (quarter_read_address),
    .read_grant      (quarter_read_grant),
    .read_pending    (quarter_read_pending),
    .bank_data       (quarter_bank_data),
    .reads_in_flight (reads_in_flight[3]),
    .err_clear       (err_clear),
    .err_range       (err_range[3]),
    .err_release     (err_release[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Fill and decimators
  logic         fill_flush;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [6:0]   beat_row;
  logic [3:0]   beat_slot;
  logic         beat_last;
  logic [1:0]   fill_write_valid;
  logic [1:0]   fill_write_urgent;
  logic [7:0]   fill_write_banks;
  logic [15:0]  fill_write_address;
  logic [255:0] fill_write_data;
  logic [1:0]   fill_write_grant;
  logic         err_short;
  logic         err_long;

  sws_fill u_fill (
    .clk           (core_group_clk[GROUP_FILL]),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .hold          (hold),
    .fill_tvalid   (fill_tvalid),
    .fill_tready   (fill_tready),
    .fill_tdata    (fill_tdata),
    .fill_tlast    (fill_tlast),
    .fill_tuser    (fill_tuser),
    .head_slot     (head_slot),
    .head_free     (head_free),
    .allocate      (allocate),
    .framing_error (framing_error),
    .restart_end   (restart_end),
    .flush         (fill_flush),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_row      (beat_row),
    .beat_slot     (beat_slot),
    .beat_last     (beat_last),
    .write_valid   (fill_write_valid),
    .write_urgent  (fill_write_urgent),
    .write_banks   (fill_write_banks),
    .write_address (fill_write_address),
    .write_data    (fill_write_data),
    .write_grant   (fill_write_grant),
    .open_full     (open_full),
    .err_clear     (err_clear),
    .err_short     (err_short),
    .err_long      (err_long)
  );

  logic         half_row_valid;
  logic [63:0]  half_row_data;
  logic [6:0]   half_row_index;
  logic [3:0]   half_row_slot;
  logic         half_row_last;
  logic         half_write_valid;
  logic         half_write_urgent;
  logic [3:0]   half_write_banks;
  logic [7:0]   half_write_address;
  logic [63:0]  half_write_data;
  logic         half_write_grant;

  sws_decimate #(.IN_PIXELS(16)) u_half_decimate (
    .clk           (core_group_clk[GROUP_HALF_DECIMATE]),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .flush         (fill_flush),
    .in_valid      (beat_valid),
    .in_data       (beat_data),
    .in_row        (beat_row),
    .in_slot       (beat_slot),
    .in_last       (beat_last),
    .row_valid     (half_row_valid),
    .row_data      (half_row_data),
    .row_index     (half_row_index),
    .row_slot      (half_row_slot),
    .row_last      (half_row_last),
    .write_valid   (half_write_valid),
    .write_urgent  (half_write_urgent),
    .write_banks   (half_write_banks),
    .write_address (half_write_address),
    .write_data    (half_write_data),
    .write_grant   (half_write_grant),
    .open_level    (open_half)
  );

  logic         quarter_write_valid;
  logic         quarter_write_urgent;
  logic [1:0]   quarter_write_banks;
  logic [7:0]   quarter_write_address;
  logic [31:0]  quarter_write_data;
  logic         quarter_write_grant;

  /* verilator lint_off PINCONNECTEMPTY */
  sws_decimate #(.IN_PIXELS(8)) u_quarter_decimate (
    .clk           (core_group_clk[GROUP_QUARTER_DECIMATE]),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .flush         (fill_flush),
    .in_valid      (half_row_valid),
    .in_data       (half_row_data),
    .in_row        (half_row_index),
    .in_slot       (half_row_slot),
    .in_last       (half_row_last),
    .row_valid     (),
    .row_data      (),
    .row_index     (),
    .row_slot      (),
    .row_last      (),
    .write_valid   (quarter_write_valid),
    .write_urgent  (quarter_write_urgent),
    .write_banks   (quarter_write_banks),
    .write_address (quarter_write_address),
    .write_data    (quarter_write_data),
    .write_grant   (quarter_write_grant),
    .open_level    (open_quarter)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Bank set arbiters
  logic [1:0]   full0_set_grant;
  logic [1:0]   full1_set_grant;
  logic [7:0]   full_men;
  logic [7:0]   full_wen;
  logic [63:0]  full_address;
  logic [511:0] full_wdata;
  logic [3:0]   half_men;
  logic [3:0]   half_wen;
  logic [31:0]  half_address;
  logic [127:0] half_wdata;
  logic [1:0]   quarter_men;
  logic [1:0]   quarter_wen;
  logic [15:0]  quarter_address;
  logic [63:0]  quarter_wdata;

  for (genvar p = 0; p < 2; p++) begin : g_full_set
    localparam int GROUP = (p == 0) ? GROUP_EVEN_BANKS : GROUP_ODD_BANKS;

    // Bank b of a set takes the beat's left half when b is even and its right half when b is odd
    sws_set_arbiter #(.BANKS(4), .WIDTH(64), .READERS(2)) u_arbiter (
      .clk           (core_group_clk[GROUP]),
      .rst_n         (rst_n),
      .hold          (hold),
      .write_valid   (fill_write_valid[p]),
      .write_urgent  (fill_write_urgent[p]),
      .write_banks   (fill_write_banks[4*p +: 4]),
      .write_address (fill_write_address[8*p +: 8]),
      .write_data    ({2{fill_write_data[128*p +: 128]}}),
      .write_grant   (fill_write_grant[p]),
      .read_valid    ({full1_read_valid && full1_read_parity == p[0],
                       full0_read_valid && full0_read_parity == p[0]}),
      .read_banks    ({full1_read_banks, full0_read_banks}),
      .read_address  ({full1_read_address, full0_read_address}),
      .read_grant    ({full1_set_grant[p], full0_set_grant[p]}),
      .bank_men      (full_men[4*p +: 4]),
      .bank_wen      (full_wen[4*p +: 4]),
      .bank_address  (full_address[32*p +: 32]),
      .bank_wdata    (full_wdata[256*p +: 256])
    );
  end

  assign full0_read_grant = full0_set_grant[full0_read_parity];
  assign full1_read_grant = full1_set_grant[full1_read_parity];

  sws_set_arbiter #(.BANKS(4), .WIDTH(32), .READERS(1)) u_half_arbiter (
    .clk           (core_group_clk[GROUP_HALF_BANKS]),
    .rst_n         (rst_n),
    .hold          (hold),
    .write_valid   (half_write_valid),
    .write_urgent  (half_write_urgent),
    .write_banks   (half_write_banks),
    .write_address (half_write_address),
    .write_data    ({2{half_write_data}}),
    .write_grant   (half_write_grant),
    .read_valid    (half_read_valid),
    .read_banks    (half_read_banks),
    .read_address  (half_read_address),
    .read_grant    (half_read_grant),
    .bank_men      (half_men),
    .bank_wen      (half_wen),
    .bank_address  (half_address),
    .bank_wdata    (half_wdata)
  );

  sws_set_arbiter #(.BANKS(2), .WIDTH(32), .READERS(1)) u_quarter_arbiter (
    .clk           (core_group_clk[GROUP_QUARTER_BANKS]),
    .rst_n         (rst_n),
    .hold          (hold),
    .write_valid   (quarter_write_valid),
    .write_urgent  (quarter_write_urgent),
    .write_banks   (quarter_write_banks),
    .write_address (quarter_write_address),
    .write_data    ({2{quarter_write_data}}),
    .write_grant   (quarter_write_grant),
    .read_valid    (quarter_read_valid),
    .read_banks    (quarter_read_banks),
    .read_address  (quarter_read_address),
    .read_grant    (quarter_read_grant),
    .bank_men      (quarter_men),
    .bank_wen      (quarter_wen),
    .bank_address  (quarter_address),
    .bank_wdata    (quarter_wdata)
  );

  // Banks
  logic         bist_mode;
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [7:0]   bist_address;
  logic [63:0]  bist_wdata;
  logic         bist_check;
  logic         bist_expect_even;
  logic         bist_expect_odd;
  logic [13:0]  bist_mismatch;

  // Accesses waiting for each set, from registers only
  logic [1:0]   full_pending;
  logic         half_pending;
  logic         quarter_pending;

  for (genvar p = 0; p < 2; p++) begin : g_full_pending
    assign full_pending[p] = fill_write_valid[p] || (full0_read_pending && full0_read_parity == p[0])
                          || (full1_read_pending && full1_read_parity == p[0]);
  end

  assign half_pending = half_write_valid || half_read_pending;
  assign quarter_pending = quarter_write_valid || quarter_read_pending;

  for (genvar b = 0; b < 8; b++) begin : g_full_bank
    localparam int GROUP = (b < 4) ? GROUP_EVEN_BANKS : GROUP_ODD_BANKS;

    sws_bank #(.WIDTH(64)) u_bank (
      .clk              (core_group_clk[GROUP]),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .access_pending   (full_pending[b / 4]),
      .men              (full_men[b]),
      .wen              (full_wen[b]),
      .address          (full_address[8*b +: 8]),
      .wdata            (full_wdata[64*b +: 64]),
      .bist_mode        (bist_mode),
      .bist_en          (bist_en),
      .bist_men         (bist_men),
      .bist_wen         (bist_wen),
      .bist_ren         (bist_ren),
      .bist_address     (bist_address),
      .bist_wdata       (bist_wdata),
      .bist_check       (bist_check),
      .bist_expect_even (bist_expect_even),
      .bist_expect_odd  (bist_expect_odd),
      .bist_mismatch    (bist_mismatch[b]),
      .read_data        (full_bank_data[64*b +: 64])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_half_bank
    sws_bank #(.WIDTH(32)) u_bank (
      .clk              (core_group_clk[GROUP_HALF_BANKS]),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .access_pending   (half_pending),
      .men              (half_men[b]),
      .wen              (half_wen[b]),
      .address          (half_address[8*b +: 8]),
      .wdata            (half_wdata[32*b +: 32]),
      .bist_mode        (bist_mode),
      .bist_en          (bist_en),
      .bist_men         (bist_men),
      .bist_wen         (bist_wen),
      .bist_ren         (bist_ren),
      .bist_address     (bist_address),
      .bist_wdata       (bist_wdata[31:0]),
      .bist_check       (bist_check),
      .bist_expect_even (bist_expect_even),
      .bist_expect_odd  (bist_expect_odd),
      .bist_mismatch    (bist_mismatch[8+b]),
      .read_data        (half_bank_data[32*b +: 32])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_quarter_bank
    sws_bank #(.WIDTH(32)) u_bank (
      .clk              (core_group_clk[GROUP_QUARTER_BANKS]),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .access_pending   (quarter_pending),
      .men              (quarter_men[b]),
      .wen              (quarter_wen[b]),
      .address          (quarter_address[8*b +: 8]),
      .wdata            (quarter_wdata[32*b +: 32]),
      .bist_mode        (bist_mode),
      .bist_en          (bist_en),
      .bist_men         (bist_men),
      .bist_wen         (bist_wen),
      .bist_ren         (bist_ren),
      .bist_address     (bist_address),
      .bist_wdata       (bist_wdata[31:0]),
      .bist_check       (bist_check),
      .bist_expect_even (bist_expect_even),
      .bist_expect_odd  (bist_expect_odd),
      .bist_mismatch    (bist_mismatch[12+b]),
      .read_data        (quarter_bank_data[32*b +: 32])
    );
  end

  // Memory BIST
  logic         bist_start;
  logic         bist_checkerboard;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic [13:0]  bist_fail_banks;
  logic [3:0]   bist_diag_bank;
  logic [2:0]   bist_diag_element;
  logic [7:0]   bist_diag_addr;

  sws_mbist u_mbist (
    .clk              (core_group_clk[GROUP_MBIST]),
    .rst_n            (rst_n),
    .start            (bist_start),
    .checkerboard     (bist_checkerboard),
    .hold             (hold),
    .idle             (idle),
    .busy             (bist_busy),
    .done             (bist_done),
    .fail             (bist_fail),
    .fail_banks       (bist_fail_banks),
    .diag_bank        (bist_diag_bank),
    .diag_element     (bist_diag_element),
    .diag_addr        (bist_diag_addr),
    .bist_mode        (bist_mode),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_address),
    .bist_wdata       (bist_wdata),
    .bist_check       (bist_check),
    .bist_expect_even (bist_expect_even),
    .bist_expect_odd  (bist_expect_odd),
    .bank_mismatch    (bist_mismatch)
  );

  // Register ring
  logic       reg_write;
  logic [7:0] reg_addr;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;

  sws_ring_node u_ring_node (
    .clk           (ring_group_clk),
    .rst_n         (ring_rst_n_sync),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  sws_regs u_regs (
    .ring_clk          (ring_group_clk),
    .ring_rst_n        (ring_rst_n_sync),
    .core_clk          (core_group_clk[GROUP_REGS]),
    .core_rst_n_ring   (core_rst_n_ring),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .bist_start        (bist_start),
    .bist_checkerboard (bist_checkerboard),
    .err_clear         (err_clear),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_banks   (bist_fail_banks),
    .bist_diag_bank    (bist_diag_bank),
    .bist_diag_element (bist_diag_element),
    .bist_diag_addr    (bist_diag_addr),
    .err_short         (err_short),
    .err_long          (err_long),
    .restarting        (restart),
    .err_release       (err_release),
    .err_range         (err_range)
  );

  // Reconstruction pipeline
  sws_recon_pipe #(.LANE_GROUP(RECON_LANE_GROUP)) u_recon_pipe (
    .group_clk       (core_group_clk),
    .test_mode       (test_mode),
    .recon_in_valid  (recon_in_valid),
    .recon_in_data   (recon_in_data),
    .recon_out_valid (recon_out_valid),
    .recon_out_data  (recon_out_data)
  );

endmodule
