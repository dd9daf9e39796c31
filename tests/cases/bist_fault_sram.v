// SRAM models with the kit macros' names and pins, one stuck bit chosen per instance, and checks
// of how the design drives them
//
// An instance is faulty when its path contains the text of +fault_a_path (or +fault_b_path).
// The bit +fault_a_bit of word +fault_a_addr then always reads +fault_a_value.

// A_BIST_EN of each model by path, for the bench
package bist_fault_pkg;

  bit bist_enable [string];

endpackage

module bist_fault_sram #(
  parameter integer WIDTH = 64
) (
  input  wire             A_CLK,
  input  wire             A_MEN,
  input  wire             A_WEN,
  input  wire             A_REN,
  input  wire [7:0]       A_ADDR,
  input  wire [WIDTH-1:0] A_DIN,
  input  wire             A_DLY,
  output wire [WIDTH-1:0] A_DOUT,
  input  wire [WIDTH-1:0] A_BM,
  input  wire             A_BIST_CLK,
  input  wire             A_BIST_EN,
  input  wire             A_BIST_MEN,
  input  wire             A_BIST_WEN,
  input  wire             A_BIST_REN,
  input  wire [7:0]       A_BIST_ADDR,
  input  wire [WIDTH-1:0] A_BIST_DIN,
  input  wire [WIDTH-1:0] A_BIST_BM
);

  reg [WIDTH-1:0] memory [0:255];
  reg [WIDTH-1:0] read_data;
  reg             stuck_on;
  reg [7:0]       stuck_addr;
  reg [WIDTH-1:0] stuck_mask;
  reg [WIDTH-1:0] stuck_value;

  function automatic bit path_has(input string path, input string part);
    if (part.len() == 0 || part.len() > path.len()) return 1'b0;
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Fault selection
  initial begin
    string path;
    string part;
    integer value;
    path = $sformatf("%m");
    stuck_on = 1'b0;
    stuck_addr = 8'd0;
    stuck_mask = {WIDTH{1'b0}};
    stuck_value = {WIDTH{1'b0}};
    for (int fault = 0; fault < 2; fault++) begin
      string prefix;
      prefix = fault == 0 ? "fault_a_" : "fault_b_";
      part = "";
      void'($value$plusargs({prefix, "path=%s"}, part));
      if (path_has(path, part)) begin
        stuck_on = 1'b1;
        value = 0;
        void'($value$plusargs({prefix, "addr=%d"}, value));
        stuck_addr = value[7:0];
        value = 0;
        void'($value$plusargs({prefix, "bit=%d"}, value));
        stuck_mask = {{(WIDTH-1){1'b0}}, 1'b1} << value;
        value = 0;
        void'($value$plusargs({prefix, "value=%d"}, value));
        stuck_value = value != 0 ? stuck_mask : {WIDTH{1'b0}};
        $display("fault model: %s bit %0d of word %0d stuck at %0d", path, $clog2(stuck_mask), stuck_addr, value != 0);
      end
    end
  end

  // The BIST port takes over every pin while A_BIST_EN is high
  wire             clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire             enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire             write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire             read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]       address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  function automatic [WIDTH-1:0] faulty(input [7:0] at, input [WIDTH-1:0] word);
    if (stuck_on && at == stuck_addr) return (word & ~stuck_mask) | stuck_value;
    return word;
  endfunction

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= faulty(address, (memory[address] & ~mask) | (data & mask));
      if (read) read_data <= faulty(address, (memory[address] & ~mask) | (data & mask));
    end else if (enable && read) begin
      read_data <= faulty(address, memory[address]);
    end
  end

  initial bist_fault_pkg::bist_enable[$sformatf("%m")] = A_BIST_EN;

  always @(A_BIST_EN) bist_fault_pkg::bist_enable[$sformatf("%m")] = A_BIST_EN;

  // Write-through (A_REN high in a write) is an operation of its own in the datasheet. The March
  // ("Saraghrar-SWS interface", section "Memory BIST"), the fill and the ports only read or write,
  // so one is reported, although its data never reaches a port.
  always @(posedge clock) begin
    if (enable && write && read) $display("ERROR at %0t ps: %m writes through at address %0d", $time, address);
  end

  assign A_DOUT = read_data;

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  bist_fault_sram #(.WIDTH(64)) u_array (.*);

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  bist_fault_sram #(.WIDTH(32)) u_array (.*);

endmodule
