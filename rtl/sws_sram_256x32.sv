// 256 x 32 single-port SRAM macro
module sws_sram_256x32 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          sram_clk,
  input  logic          men,
  input  logic          wen,
  input  logic          ren,
  input  logic [7:0]    address,
  input  logic [31:0]   wdata,
  input  logic          bist_en,
  output logic [31:0]   rdata
);

  // The BIST pins share the functional registers, so A_BIST_EN only picks which copy is used
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (sram_clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (address),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (sram_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (men),
    .A_BIST_WEN  (wen),
    .A_BIST_REN  (ren),
    .A_BIST_ADDR (address),
    .A_BIST_DIN  (wdata),
    .A_BIST_BM   ({32{1'b1}})
  );

  // The macro allows no access in the cycle before or the cycle after A_BIST_EN changes
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !($changed(bist_en) && (men || $past(men))));
  /* verilator lint_on SYNCASYNCNET */

endmodule
