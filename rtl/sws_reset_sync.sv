// Reset synchronizer, asserted asynchronously and released after two edges
module sws_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In test mode the reset port drives the domain directly, so scan controls it
  assign rst_n_out = test_mode ? rst_n : stage2_q;

endmodule
