// SRAM macros of the testbench: the kit's behavioural array behind each macro's pins, with pin checks
// and a stuck bit that a test can plant

// Findings of the pin checks, read by the bench's monitor
package sws_tb_macro_pkg;

  string macro_faults [$];
  bit    macro_bist_enable [string];

  // A stuck bit planted in every macro: bit stuck_bit of word stuck_address reads stuck_value
  bit         stuck_on;
  logic [7:0] stuck_address;
  int         stuck_bit;
  bit         stuck_value;

endpackage

module sws_tb_sram #(
  parameter int WIDTH = 64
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

  import sws_tb_macro_pkg::*;

  wire [WIDTH-1:0] array_data;
  logic [7:0]      read_address;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (WIDTH),
    .P_ADDR_WIDTH (8)
  ) u_array (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (array_data),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // Pins as the array selects them
  wire       clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire       enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire       write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire       read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  // Planted stuck bit
  always @(posedge clock) begin
    if (enable && read) read_address <= address;
  end

  assign A_DOUT = (stuck_on && read_address == stuck_address)
                ? (array_data & ~(WIDTH'(1) << stuck_bit)) | (WIDTH'(stuck_value) << stuck_bit)
                : array_data;

  // Write-through (A_REN high in a write) is an operation of its own in the datasheet. The March,
  // the fill and the ports only read or write, and its data reaches no port, so the bench
  // sees it only here.
  always @(posedge clock) begin
    if (enable && write && read) begin
      macro_faults.push_back($sformatf("%m writes through at address %0d (A_BIST_EN %b)", address, A_BIST_EN));
    end
  end

  // A_BIST_EN by instance
  initial macro_bist_enable[$sformatf("%m")] = A_BIST_EN;

  always @(A_BIST_EN) macro_bist_enable[$sformatf("%m")] = A_BIST_EN;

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

  sws_tb_sram #(.WIDTH(64)) u_model (.*);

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

  sws_tb_sram #(.WIDTH(32)) u_model (.*);

endmodule
