// Two-flop synchronizer, one per bit
module sws_sync #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  generate
    if (RESET) begin : g_reset
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage1_q <= '0;
          stage2_q <= '0;
        end else begin
          stage1_q <= d;
          stage2_q <= stage1_q;
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        stage1_q <= d;
        stage2_q <= stage1_q;
      end
    end
  endgenerate

  assign q = stage2_q;

endmodule
