// Two register stages of the reconstruction bus.
// The valid bits run on the free group 0 clock and have no reset, so the bus keeps
// flowing through any reset and its valid is known two edges after the clock starts.
// Each stage's data lanes load only on a beat, through one clock gate per stage and
// scan group, and LANE_GROUP places every 16-bit lane in a group to balance the chains.
module sws_recon_pipe #(
  parameter logic [31:0] LANE_GROUP = 32'hFFAA_5500
) (
  input  logic [3:0]   group_clk,
  input  logic         test_mode,
  input  logic         recon_in_valid,
  input  logic [255:0] recon_in_data,
  output logic         recon_out_valid,
  output logic [255:0] recon_out_data
);

  localparam int LANES = 16;
  localparam int LANE_WIDTH = 16;

  function automatic logic [3:0] groups_used(input logic [31:0] lane_group);
    logic [3:0] used;
    used = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      used[lane_group[2*lane +: 2]] = 1'b1;
    end
    return used;
  endfunction

  localparam logic [3:0] GROUP_USED = groups_used(LANE_GROUP);

  logic         stage1_valid_q;
  logic         stage2_valid_q;
  logic [3:0]   stage1_clk;
  logic [3:0]   stage2_clk;
  logic [255:0] stage2_data;

  // Valid bits
  always_ff @(posedge group_clk[0]) begin
    stage1_valid_q <= recon_in_valid;
    stage2_valid_q <= stage1_valid_q;
  end

  // Data clock gates
  for (genvar group = 0; group < 4; group++) begin : g_group
    if (GROUP_USED[group]) begin : g_used
      sws_clock_gate u_stage1_gate (
        .clk         (group_clk[group]),
        .enable      (recon_in_valid),
        .test_enable (test_mode),
        .gated_clk   (stage1_clk[group])
      );

      sws_clock_gate u_stage2_gate (
        .clk         (group_clk[group]),
        .enable      (stage1_valid_q),
        .test_enable (test_mode),
        .gated_clk   (stage2_clk[group])
      );
    end else begin : g_unused
      assign stage1_clk[group] = 1'b0;
      assign stage2_clk[group] = 1'b0;
    end
  end

  // Data lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = int'(LANE_GROUP[2*lane +: 2]);

    logic [LANE_WIDTH-1:0] stage1_q;
    logic [LANE_WIDTH-1:0] stage2_q;

    always_ff @(posedge stage1_clk[GROUP]) begin
      stage1_q <= recon_in_data[LANE_WIDTH*lane +: LANE_WIDTH];
    end

    always_ff @(posedge stage2_clk[GROUP]) begin
      stage2_q <= stage1_q;
    end

    assign stage2_data[LANE_WIDTH*lane +: LANE_WIDTH] = stage2_q;
  end

  assign recon_out_valid = stage2_valid_q;
  assign recon_out_data = stage2_data;

endmodule
