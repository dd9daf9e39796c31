`timescale 1ns/1ps

// Memory BIST over the ring against planted stuck bits
module bist_fault_tb;

  localparam logic [7:0] REG_BIST_CTRL = 8'h02;
  localparam logic [7:0] REG_BIST_STATUS = 8'h03;
  localparam logic [7:0] REG_BIST_FAIL_FULL = 8'h04;
  localparam logic [7:0] REG_BIST_FAIL_LOW = 8'h05;
  localparam logic [7:0] REG_BIST_DIAG = 8'h06;
  localparam logic [7:0] REG_BIST_DIAG_ADDR = 8'h07;
  localparam int SRAM_COUNT = 14;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic test_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic cfg_in_valid = 1'b0;
  logic [7:0] cfg_in_data = 8'h00;
  logic cfg_out_valid;
  logic [7:0] cfg_out_data;
  int errors = 0;

  always #3.75 core_clk = ~core_clk;
  initial begin
    #4.3;
    forever #10 ring_clk = ~ring_clk;
  end
  always #5 test_clk = ~test_clk;

  sws dut (
    .core_clk             (core_clk),
    .ring_clk             (ring_clk),
    .test_clk             (test_clk),
    .core_rst_n           (core_rst_n),
    .ring_rst_n           (ring_rst_n),
    .test_mode            (1'b0),
    .scan_enable          (1'b0),
    .scan_in              (16'h0000),
    .scan_out             (),
    .scan_frame           (),
    .rd_full0_req_valid   (1'b0),
    .rd_full0_req_ready   (),
    .rd_full0_req_x       (7'd0),
    .rd_full0_req_y       (7'd0),
    .rd_full0_release     (1'b0),
    .rd_full0_rsp_valid   (),
    .rd_full0_rsp_data    (),
    .rd_full1_req_valid   (1'b0),
    .rd_full1_req_ready   (),
    .rd_full1_req_x       (7'd0),
    .rd_full1_req_y       (7'd0),
    .rd_full1_release     (1'b0),
    .rd_full1_rsp_valid   (),
    .rd_full1_rsp_data    (),
    .rd_half_req_valid    (1'b0),
    .rd_half_req_ready    (),
    .rd_half_req_x        (7'd0),
    .rd_half_req_y        (7'd0),
    .rd_half_release      (1'b0),
    .rd_half_rsp_valid    (),
    .rd_half_rsp_data     (),
    .rd_quarter_req_valid (1'b0),
    .rd_quarter_req_ready (),
    .rd_quarter_req_x     (7'd0),
    .rd_quarter_req_y     (7'd0),
    .rd_quarter_release   (1'b0),
    .rd_quarter_rsp_valid (),
    .rd_quarter_rsp_data  (),
    .rd_restart           (),
    .fill_tvalid          (1'b0),
    .fill_tready          (),
    .fill_tdata           (128'h0),
    .fill_tlast           (1'b0),
    .fill_tuser           (1'b0),
    .recon_in_valid       (1'b0),
    .recon_in_data        (256'h0),
    .recon_out_valid      (),
    .recon_out_data       (),
    .cfg_in_valid         (cfg_in_valid),
    .cfg_in_data          (cfg_in_data),
    .cfg_out_valid        (cfg_out_valid),
    .cfg_out_data         (cfg_out_data)
  );

  // A_BIST_EN rises and falls on all 14 macros in the same cycle ("Saraghrar-SWS interface",
  // section "Memory BIST", steps 3 and 5)
  always @(negedge core_clk) begin
    int high;
    if (core_rst_n === 1'b1) begin
      high = 0;
      foreach (bist_fault_pkg::bist_enable[name]) high += int'(bist_fault_pkg::bist_enable[name]);
      if (bist_fault_pkg::bist_enable.num() != SRAM_COUNT) begin
        $display("ERROR at %0t ps: %0d of %0d SRAM models report A_BIST_EN", $time, bist_fault_pkg::bist_enable.num(),
                 SRAM_COUNT);
        errors++;
      end else if (high != 0 && high != SRAM_COUNT) begin
        $display("ERROR at %0t ps: A_BIST_EN is high at %0d of %0d macros", $time, high, SRAM_COUNT);
        errors++;
      end
    end
  end

  // Ring packets: the fourth byte that comes back carries the read data
  task automatic ring_packet(input logic [7:0] command, input logic [7:0] address, input logic [7:0] data,
                             output logic [7:0] result);
    logic [7:0] bytes [4];
    int seen;
    int cycles;
    bytes = '{command, 8'h00, address, data};
    seen = 0;
    result = 8'hxx;
    fork
      begin
        foreach (bytes[i]) begin
          @(posedge ring_clk);
          #2;
          cfg_in_valid = 1'b1;
          cfg_in_data = bytes[i];
        end
        @(posedge ring_clk);
        #2;
        cfg_in_valid = 1'b0;
      end
      begin
        cycles = 0;
        while (seen < 4 && cycles < 12) begin
          @(posedge ring_clk);
          cycles++;
          if (cfg_out_valid === 1'b1) begin
            seen++;
            if (seen == 4) result = cfg_out_data;
          end
        end
      end
    join
    if (seen < 4) begin
      $display("ERROR: the ring returned %0d of 4 bytes", seen);
      errors++;
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] unused;
    ring_packet(8'h01, address, data, unused);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    ring_packet(8'h02, address, 8'h00, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [7:0] mask, input int expected, input string name);
    logic [7:0] value;
    ring_read(address, value);
    if ((value & mask) !== (8'(expected) & mask)) begin
      $display("ERROR: %s reads %h, %h expected", name, value & mask, 8'(expected) & mask);
      errors++;
    end else begin
      $display("%s = %h", name, value & mask);
    end
  endtask

  initial begin
    logic [7:0] status;
    int control;
    int expect_fail;
    int expect_full;
    int expect_low;
    int expect_bank;
    int expect_element;
    int expect_addr;
    int polls;

    control = 1;
    expect_fail = 0;
    expect_full = 0;
    expect_low = 0;
    expect_bank = 0;
    expect_element = 0;
    expect_addr = 0;
    void'($value$plusargs("control=%d", control));
    void'($value$plusargs("expect_fail=%d", expect_fail));
    void'($value$plusargs("expect_full=%d", expect_full));
    void'($value$plusargs("expect_low=%d", expect_low));
    void'($value$plusargs("expect_bank=%d", expect_bank));
    void'($value$plusargs("expect_element=%d", expect_element));
    void'($value$plusargs("expect_addr=%d", expect_addr));

    // Reset both domains
    repeat (4) @(posedge core_clk);
    #1.3 core_rst_n = 1'b1;
    @(posedge ring_clk);
    #5 ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);

    // Run, with the checkerboard bit changed mid-run when asked
    ring_write(REG_BIST_CTRL, 8'(control));
    if ($test$plusargs("flip_checkerboard")) begin
      repeat (60) @(posedge ring_clk);
      ring_write(REG_BIST_CTRL, 8'(control ^ 2));
    end
    polls = 0;
    do begin
      repeat (40) @(posedge ring_clk);
      ring_read(REG_BIST_STATUS, status);
      polls++;
    end while (!status[1] && polls < 100);
    if (!status[1]) begin
      $display("ERROR: BIST_STATUS is %h after %0d polls", status, polls);
      errors++;
    end

    // Results
    expect_register(REG_BIST_STATUS, 8'h0F, expect_fail ? 8'h06 : 8'h02, "BIST_STATUS");
    expect_register(REG_BIST_FAIL_FULL, 8'hFF, expect_full, "BIST_FAIL_FULL");
    expect_register(REG_BIST_FAIL_LOW, 8'h3F, expect_low, "BIST_FAIL_LOW");
    expect_register(REG_BIST_DIAG, 8'h7F, expect_fail ? (expect_element << 4) | expect_bank : 0, "BIST_DIAG");
    expect_register(REG_BIST_DIAG_ADDR, 8'hFF, expect_fail ? expect_addr : 0, "BIST_DIAG_ADDR");

    // Start written 0 ends the run and clears the result
    ring_write(REG_BIST_CTRL, 8'h00);
    repeat (10) @(posedge ring_clk);
    expect_register(REG_BIST_STATUS, 8'h0F, 8'h00, "BIST_STATUS after start 0");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("ERROR: watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
