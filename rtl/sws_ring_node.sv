// Register ring node.
// Every byte is forwarded one ring cycle later, in four-byte packets of command, hop,
// address and data counted from the first valid byte after a gap. The node serves a
// read or write whose hop is 0 and whose command bit 7 is clear: it marks the command,
// decrements every hop, writes the register or puts the read data into the data byte.
module sws_ring_node (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_in_valid,
  input  logic [7:0] cfg_in_data,
  output logic       cfg_out_valid,
  output logic [7:0] cfg_out_data,
  output logic       reg_write,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  localparam logic [1:0] COMMAND_BYTE = 2'd0;
  localparam logic [1:0] HOP_BYTE     = 2'd1;
  localparam logic [1:0] ADDRESS_BYTE = 2'd2;
  localparam logic [1:0] DATA_BYTE    = 2'd3;

  localparam logic [6:0] WRITE_COMMAND = 7'h01;
  localparam logic [6:0] READ_COMMAND  = 7'h02;

  logic [1:0] byte_count_q;
  logic       out_valid_q;
  logic [7:0] out_data_q;
  logic       serve_q;
  logic       write_q;
  logic [7:0] address_q;
  logic       command_known;
  logic       serve_now;
  logic [7:0] next_out_data;

  // Byte position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count_q <= COMMAND_BYTE;
    end else if (cfg_in_valid) begin
      byte_count_q <= byte_count_q + 2'd1;
    end else begin
      byte_count_q <= COMMAND_BYTE;
    end
  end

  // Serve decision
  // The command has already left on the output register when the hop byte arrives, so
  // the serving mark is added to bit 7 of the outgoing command in that same cycle. This
  // one bit is a path from cfg_in_data to cfg_out_data and uses both port budgets.
  assign command_known = (out_data_q[6:0] == WRITE_COMMAND) || (out_data_q[6:0] == READ_COMMAND);
  assign serve_now = cfg_in_valid && (byte_count_q == HOP_BYTE) && (cfg_in_data == 8'd0) && !out_data_q[7] && command_known;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_q   <= 1'b0;
      write_q   <= 1'b0;
      address_q <= 8'd0;
    end else if (cfg_in_valid) begin
      if (byte_count_q == HOP_BYTE) begin
        serve_q <= serve_now;
        write_q <= (out_data_q[6:0] == WRITE_COMMAND);
      end
      if (byte_count_q == ADDRESS_BYTE) begin
        address_q <= cfg_in_data;
      end
    end
  end

  // Register access
  assign reg_write = cfg_in_valid && (byte_count_q == DATA_BYTE) && serve_q && write_q;
  assign reg_addr = address_q;
  assign reg_wdata = cfg_in_data;

  // Forwarding
  always_comb begin
    next_out_data = cfg_in_data;
    if (byte_count_q == HOP_BYTE) begin
      next_out_data = cfg_in_data - 8'd1;
    end else if ((byte_count_q == DATA_BYTE) && serve_q && !write_q) begin
      next_out_data = reg_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= 8'd0;
    end else begin
      out_valid_q <= cfg_in_valid;
      out_data_q  <= next_out_data;
    end
  end

  assign cfg_out_valid = out_valid_q;
  assign cfg_out_data = {out_data_q[7] | serve_now, out_data_q[6:0]};

endmodule
