// Memory BIST of the block's netlist, started and read back over the register ring alone
`timescale 1ns/1ps

module bist_ring_tb;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_BIST_CTRL = 8'h02;
  localparam logic [7:0] REG_BIST_STATUS = 8'h03;
  localparam logic [7:0] REG_BIST_FAIL_FULL = 8'h04;
  localparam logic [7:0] REG_BIST_FAIL_LOW = 8'h05;
  localparam logic [7:0] REG_BIST_DIAG = 8'h06;
  localparam logic [7:0] REG_BIST_DIAG_ADDR = 8'h07;

  localparam logic [7:0] WRITE_COMMAND = 8'h01;
  localparam logic [7:0] READ_COMMAND = 8'h02;

  // Every word is written and read five times by March C-
  localparam int MARCH_WRITES = 5 * 256;
  localparam int MARCH_READS = 5 * 256;

  // Ports
  logic           core_clk = 1'b0;
  logic           ring_clk = 1'b0;
  logic           test_clk = 1'b0;
  logic           core_rst_n = 1'b0;
  logic           ring_rst_n = 1'b0;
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

  // Clocks
  // The ring clock runs 0.1% slow, so its edges walk across every phase of the core
  // clock and never meet one exactly. test_clk stays stopped, as in functional mode.
  always #3.75 core_clk = !core_clk;

  initial begin
    #4.31;
    forever #10.01 ring_clk = !ring_clk;
  end

  // Results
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

  // Macro accesses
  // Counting starts when the core reset is released. The registers at the macro pins
  // start from random values, and the zero-delay models clear them only at the first
  // clock edge, at which the macros already see one access.
  bit counting = 1'b0;
  int bist_writes [14];
  int bist_reads [14];
  int functional_accesses [14];
  realtime first_access = 0.0;
  realtime last_access = 0.0;

  function automatic void count_access(int bank, logic bist_en, logic enable, logic write, logic read);
    if (!enable || !counting) return;
    if (!bist_en) begin
      functional_accesses[bank]++;
    end else if (write) begin
      bist_writes[bank]++;
    end else if (read) begin
      bist_reads[bank]++;
    end
    if (bank == 0 && bist_en) begin
      if (bist_writes[0] + bist_reads[0] == 1) first_access = $realtime;
      last_access = $realtime;
    end
  endfunction

  `include "sram_banks.svh"

  // Planted fault
  // The stuck bit is written back into the kit model's array at every falling core edge,
  // which lies between a macro write and the next read.
  int fault_bank = -1;
  int fault_address = 0;
  int fault_bit = 0;
  int fault_value = 0;

  always @(negedge core_clk) begin
    if (fault_bank >= 0) begin
      stick_bit(fault_bank, fault_address, fault_bit, fault_value[0]);
    end
  end

  // Ring packets
  // The bytes come back one ring cycle after they enter, with bit 7 of the command set by
  // the serving node and the hop counted down to 0xff. The output is read at the falling
  // edge, as the next node would take it, because the serving mark is added to the command
  // only once the hop byte is at the input.
  int ring_errors = 0;

  task automatic ring_packet(input logic [7:0] command, input logic [7:0] address, input logic [7:0] data,
                             output logic [7:0] returned_data);
    logic [7:0] sent [4];
    logic [7:0] returned [4];
    int seen;
    sent = '{command, 8'h00, address, data};
    returned = '{default: 8'h00};
    seen = 0;
    fork
      begin
        foreach (sent[index]) begin
          @(posedge ring_clk);
          #2;
          cfg_in_valid = 1'b1;
          cfg_in_data = sent[index];
        end
        @(posedge ring_clk);
        #2;
        cfg_in_valid = 1'b0;
        cfg_in_data = 8'h00;
      end
      begin
        for (int cycle = 0; cycle < 12 && seen < 4; cycle++) begin
          @(negedge ring_clk);
          if (cfg_out_valid) begin
            returned[seen] = cfg_out_data;
            seen++;
          end
        end
      end
    join
    returned_data = returned[3];

    if (seen != 4 || returned[0] != (command | 8'h80) || returned[1] != 8'hFF || returned[2] != address
        || (command == WRITE_COMMAND && returned[3] != data)) begin
      ring_errors++;
      $display("%0.1f ns  ring packet %h 00 %h %h came back as %0d bytes %h %h %h %h", $realtime, command, address,
               data, seen, returned[0], returned[1], returned[2], returned[3]);
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] unused;
    ring_packet(WRITE_COMMAND, address, data, unused);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    ring_packet(READ_COMMAND, address, 8'h00, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [7:0] mask, input int expected,
                                 input string name);
    logic [7:0] value;
    ring_read(address, value);
    result((value & mask) == (8'(expected) & mask),
           $sformatf("%s reads %h, expected %h", name, value & mask, 8'(expected) & mask));
  endtask

  // Background word that the last March write leaves at an address
  function automatic logic [63:0] background(bit checkerboard, int address);
    if (!checkerboard) return '0;
    return address % 2 == 0 ? {8{8'h55}} : {8{8'hAA}};
  endfunction

  initial begin
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] first_status;
    int control;
    int expect_fail;
    int expect_full;
    int expect_low;
    int expect_bank;
    int expect_element;
    int expect_addr;
    int polls;
    realtime started;

    control = 1;
    expect_fail = 0;
    expect_full = 0;
    expect_low = 0;
    expect_bank = 0;
    expect_element = 0;
    expect_addr = 0;
    void'($value$plusargs("control=%d", control));
    void'($value$plusargs("fault_bank=%d", fault_bank));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    void'($value$plusargs("expect_fail=%d", expect_fail));
    void'($value$plusargs("expect_full=%d", expect_full));
    void'($value$plusargs("expect_low=%d", expect_low));
    void'($value$plusargs("expect_bank=%d", expect_bank));
    void'($value$plusargs("expect_element=%d", expect_element));
    void'($value$plusargs("expect_addr=%d", expect_addr));
    if (fault_bank >= 0) begin
      $display("Bank %0d: bit %0d of word %0d stuck at %0d", fault_bank, fault_bit, fault_address, fault_value);
    end

    // Reset release
    repeat (4) @(posedge core_clk);
    #1.3 core_rst_n = 1'b1;
    counting = 1'b1;
    @(posedge ring_clk);
    #5 ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);

    ring_read(REG_ID, value);
    result(value == 8'h5A, $sformatf("ID reads %h through the ring, expected 5a", value));

    // Run
    ring_write(REG_BIST_CTRL, 8'(control));
    started = $realtime;
    polls = 0;
    first_status = 8'h00;
    do begin
      repeat (40) @(posedge ring_clk);
      ring_read(REG_BIST_STATUS, status);
      if (polls == 0) first_status = status;
      polls++;
    end while (!status[1] && polls < 100);
    result(first_status[0] == 1'b1, $sformatf("BIST_STATUS reads %h at the first poll, busy expected", first_status));
    result(status[1] == 1'b1, $sformatf("done after %0d polls, %0.2f us after the start was written", polls,
                                        ($realtime - started) / 1000.0));
    $display("Bank 0 marched from %0.1f ns to %0.1f ns, %0d core cycles", first_access, last_access,
             int'((last_access - first_access) / 7.5) + 1);

    // Result registers
    expect_register(REG_BIST_STATUS, 8'h0F, expect_fail ? 8'h06 : 8'h02, "BIST_STATUS");
    expect_register(REG_BIST_FAIL_FULL, 8'hFF, expect_full, "BIST_FAIL_FULL");
    expect_register(REG_BIST_FAIL_LOW, 8'h3F, expect_low, "BIST_FAIL_LOW");
    expect_register(REG_BIST_DIAG, 8'h7F, expect_fail ? (expect_element << 4) | expect_bank : 0, "BIST_DIAG");
    expect_register(REG_BIST_DIAG_ADDR, 8'hFF, expect_fail ? expect_addr : 0, "BIST_DIAG_ADDR");

    // Macro accesses and contents
    for (int bank = 0; bank < 14; bank++) begin
      logic [63:0] mask;
      int wrong_words;
      mask = bank < 8 ? '1 : 64'hFFFF_FFFF;
      wrong_words = 0;
      for (int address = 0; address < 256; address++) begin
        logic [63:0] expected;
        expected = background(control[1], address);
        if (bank == fault_bank && address == fault_address) begin
          expected[fault_bit] = fault_value[0];
        end
        if (((stored_word(bank, address) ^ expected) & mask) != '0) begin
          wrong_words++;
        end
      end
      result(bist_writes[bank] == MARCH_WRITES && bist_reads[bank] == MARCH_READS && functional_accesses[bank] == 0
             && wrong_words == 0,
             $sformatf("bank %0d: %0d writes and %0d reads in BIST mode, %0d outside it, %0d words not the background",
                       bank, bist_writes[bank], bist_reads[bank], functional_accesses[bank], wrong_words));
    end

    // Start written 0 clears the result
    ring_write(REG_BIST_CTRL, 8'h00);
    repeat (10) @(posedge ring_clk);
    expect_register(REG_BIST_STATUS, 8'h0F, 8'h00, "BIST_STATUS after start is written 0");

    result(ring_errors == 0, $sformatf("every ring packet came back served (%0d wrong)", ring_errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400us;
    $display("FAIL  watchdog at 400 us");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
