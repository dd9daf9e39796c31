// Read port of one resolution level.
//
// A request is checked and turned into bank terms as it enters the 2-entry queue, so the issue
// stage only compares the two touched slots against the window and waits for its bank set.
// An issued read flows through four stages beside the banks: set select and word rotate at T+4,
// pixel shift into the response register at T+5. Out-of-range requests, and every request met
// by a window restart, take the same pipeline with a zero flag, so responses stay in order.
module sws_read_port #(
  parameter int LEVEL = 0,
  localparam int PIXELS = (LEVEL == 0) ? 24 : (LEVEL == 1) ? 8 : 4,
  localparam int BANKS = (LEVEL == 2) ? 2 : 4,
  localparam int WIDTH = (LEVEL == 0) ? 64 : 32,
  localparam int SETS = (LEVEL == 0) ? 2 : 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [6:0]               req_x,
  input  logic [6:0]               req_y,
  input  logic                     release_column,
  output logic                     rsp_valid,
  output logic [PIXELS*8-1:0]      rsp_data,

  input  logic                     restart,
  input  logic                     hold,
  input  logic [4:0]               oldest_column,
  input  logic [49:0]              slot_column,
  input  logic [9:0]               slot_open,
  output logic [4:0]               hold_column,

  output logic                     read_valid,
  output logic                     read_parity,
  output logic [BANKS-1:0]         read_banks,
  output logic [BANKS*8-1:0]       read_address,
  input  logic                     read_grant,
  input  logic [SETS*BANKS*WIDTH-1:0] bank_data,
  output logic                     reads_in_flight,

  input  logic                     err_clear,
  output logic                     err_range,
  output logic                     err_release
);

  // Level geometry
  localparam int X_LIMIT = (LEVEL == 0) ? 120 : (LEVEL == 1) ? 64 : 32;
  localparam int Y_LIMIT = (LEVEL == 0) ? 79 : (LEVEL == 1) ? 39 : 19;
  localparam int ROW_STRIDE = (LEVEL == 2) ? 20 : 40;
  localparam int WORD_BYTES = WIDTH / 8;
  localparam int ROW_BYTES = BANKS * WORD_BYTES;

  typedef struct packed {
    logic              zero;
    logic [3:0]        slot_first;
    logic [3:0]        slot_last;
    logic [4:0]        column_first;
    logic [4:0]        column_last;
    logic [7:0]        address_low;
    logic [7:0]        address_high;
    logic [1:0]        phase;
    logic [BANKS-1:0]  banks;
    logic [2:0]        offset;
    logic              parity;
    logic [4:0]        base;
  } entry_t;

  typedef struct packed {
    logic       valid;
    logic       zero;
    logic       parity;
    logic [1:0] phase;
    logic [2:0] offset;
  } stage_t;

  logic [4:0]   base_q;
  logic [3:0]   base_slot_q;
  logic         ready_q;
  logic         err_range_q;
  logic         err_release_q;
  logic [1:0]   count_q;
  entry_t [1:0] entry_q;
  stage_t [3:0] stage_q;
  logic [ROW_BYTES*8-1:0] rotated_q;
  logic         rsp_valid_q;
  logic [PIXELS*8-1:0] rsp_data_q;
  logic         port_clk;

  // Slot of a column relative to the base
  function automatic logic [3:0] slot_of(input logic [3:0] base_slot, input logic [3:0] relative);
    logic [4:0] sum;
    sum = {1'b0, base_slot} + {1'b0, relative};
    if (sum >= 5'd10) begin
      sum = sum - 5'd10;
    end
    return sum[3:0];
  endfunction

  // Request decode
  logic [3:0]  relative_first;
  logic [3:0]  relative_last;
  logic [2:0]  group_offset;
  logic        group_bit;
  logic [5:0]  row;
  logic        out_of_range;
  logic [3:0]  new_slot_first;
  logic [2:0]  row_block;
  logic [2:0]  row_block_next;
  logic [2:0]  groups_needed;
  logic [1:0]  distance;
  logic [BANKS-1:0] needed_banks;
  entry_t      new_entry;

  always_comb begin
    if (LEVEL == 0) begin
      relative_first = {1'b0, req_x[6:4]};
      relative_last = relative_first + 4'd1 + {3'b0, req_x[3:0] >= 4'd9};
      group_bit = req_x[3];
      group_offset = req_x[2:0];
      row = req_y[6:1];
      groups_needed = (req_x[2:0] == 3'd0) ? 3'd3 : 3'd4;
    end else if (LEVEL == 1) begin
      relative_first = req_x[6:3];
      relative_last = relative_first + {3'b0, req_x[2:0] != 3'd0};
      group_bit = req_x[2];
      group_offset = {1'b0, req_x[1:0]};
      row = req_y[5:0];
      groups_needed = (req_x[1:0] == 2'd0) ? 3'd2 : 3'd3;
    end else begin
      relative_first = req_x[5:2];
      relative_last = relative_first + {3'b0, req_x[1:0] != 2'd0};
      group_bit = 1'b0;
      group_offset = {1'b0, req_x[1:0]};
      row = {1'b0, req_y[4:0]};
      groups_needed = (req_x[1:0] == 2'd0) ? 3'd1 : 3'd2;
    end
    out_of_range = (req_x > 7'(X_LIMIT)) || (req_y > 7'(Y_LIMIT));

    new_slot_first = slot_of(base_slot_q, relative_first);
    row_block = new_slot_first[3:1];
    row_block_next = (row_block == 3'd4) ? 3'd0 : row_block + 3'd1;

    new_entry.zero = out_of_range || restart || hold;
    new_entry.slot_first = new_slot_first;
    new_entry.slot_last = slot_of(base_slot_q, relative_last);
    new_entry.column_first = base_q + {1'b0, relative_first};
    new_entry.column_last = base_q + {1'b0, relative_last};
    new_entry.address_low = 8'(row_block * ROW_STRIDE) + {2'b0, row};
    new_entry.address_high = 8'(row_block_next * ROW_STRIDE) + {2'b0, row};
    new_entry.phase = (LEVEL == 2) ? {1'b0, new_slot_first[0]} : {new_slot_first[0], group_bit};
    for (int b = 0; b < BANKS; b++) begin
      distance = (2'(b) - new_entry.phase) & 2'(BANKS - 1);
      needed_banks[b] = {1'b0, distance} < groups_needed;
    end
    new_entry.banks = needed_banks;
    new_entry.offset = group_offset;
    new_entry.parity = (LEVEL == 0) ? req_y[0] : 1'b0;
    new_entry.base = base_q;
  end

  // Window check of the oldest entry
  entry_t head;
  logic   head_valid;
  logic   hit_first;
  logic   hit_last;
  logic   zero_issue;
  logic   pop;
  logic   accept;
  logic [1:0] count_next;

  assign head = entry_q[0];
  assign head_valid = count_q != 2'd0;
  assign hit_first = slot_column[5*head.slot_first +: 5] == head.column_first && slot_open[head.slot_first];
  assign hit_last = slot_column[5*head.slot_last +: 5] == head.column_last && slot_open[head.slot_last];
  assign zero_issue = head_valid && (head.zero || restart);
  assign read_valid = head_valid && !head.zero && !restart && hit_first && hit_last;
  assign read_parity = head.parity;
  assign read_banks = head.banks;
  assign pop = zero_issue || (read_valid && read_grant);
  assign accept = req_valid && ready_q;
  assign count_next = count_q + {1'b0, accept} - {1'b0, pop};

  for (genvar b = 0; b < BANKS; b++) begin : g_address
    assign read_address[8*b +: 8] = (b >= int'(head.phase)) ? head.address_low : head.address_high;
  end

  // Free-running control
  logic [4:0] base_lead;
  logic       release_error;

  assign base_lead = base_q - oldest_column;
  assign release_error = release_column && !restart && base_lead >= 5'd18;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      base_q <= '0;
      base_slot_q <= '0;
      err_range_q <= 1'b0;
      err_release_q <= 1'b0;
    end else begin
      ready_q <= !hold && count_next != 2'd2;

      if (restart) begin
        base_q <= '0;
        base_slot_q <= '0;
      end else if (release_column && !release_error) begin
        base_q <= base_q + 5'd1;
        base_slot_q <= (base_slot_q == 4'd9) ? 4'd0 : base_slot_q + 4'd1;
      end

      if (err_clear) begin
        err_range_q <= 1'b0;
        err_release_q <= 1'b0;
      end else begin
        if (accept && out_of_range) begin
          err_range_q <= 1'b1;
        end
        if (release_error) begin
          err_release_q <= 1'b1;
        end
      end
    end
  end

  // Port clock runs while a request is offered, queued or in flight
  logic port_active;

  assign port_active = req_valid || head_valid || stage_q[0].valid || stage_q[1].valid
                    || stage_q[2].valid || stage_q[3].valid || rsp_valid_q;

  sws_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_active),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  // Request queue
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      entry_q[0] <= '0;
      entry_q[1] <= '0;
    end else begin
      count_q <= count_next;
      if (pop) begin
        entry_q[0] <= entry_q[1];
      end
      if (accept && count_q - {1'b0, pop} == 2'd0) begin
        entry_q[0] <= new_entry;
      end
      if (accept && count_q - {1'b0, pop} == 2'd1) begin
        entry_q[1] <= new_entry;
      end
    end
  end

  // Stages beside the banks, T+1 to T+4
  stage_t issued;

  assign issued.valid = pop;
  assign issued.zero = zero_issue;
  assign issued.parity = head.parity;
  assign issued.phase = head.phase;
  assign issued.offset = head.offset;

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        stage_q[s] <= '0;
      end
    end else begin
      stage_q[0] <= issued;
      stage_q[1] <= stage_q[0];
      stage_q[2] <= stage_q[1];
      stage_q[3] <= stage_q[2];
    end
  end

  // Set select and word rotate
  logic [BANKS*WIDTH-1:0] set_data;
  logic [ROW_BYTES*8-1:0] rotated;

  always_comb begin
    set_data = bank_data[BANKS*WIDTH-1:0];
    if (SETS == 2 && stage_q[2].parity) begin
      set_data = bank_data[SETS*BANKS*WIDTH-1 -: BANKS*WIDTH];
    end
    for (int j = 0; j < BANKS; j++) begin
      rotated[WIDTH*j +: WIDTH] = set_data[WIDTH*((j + int'(stage_q[2].phase)) % BANKS) +: WIDTH];
    end
  end

  // Loads on every port clock: a zero response never looks at it
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_q <= '0;
    end else begin
      rotated_q <= rotated;
    end
  end

  // Pixel shift into the response register
  logic [PIXELS*8-1:0] shifted;

  always_comb begin
    for (int i = 0; i < PIXELS; i++) begin
      shifted[8*i +: 8] = rotated_q[8*((i + int'(stage_q[3].offset)) % ROW_BYTES) +: 8];
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_data_q <= '0;
    end else begin
      rsp_valid_q <= stage_q[3].valid;
      rsp_data_q <= (stage_q[3].valid && !stage_q[3].zero) ? shifted : '0;
    end
  end

  assign req_ready = ready_q;
  assign rsp_valid = rsp_valid_q;
  assign rsp_data = rsp_data_q;
  assign hold_column = head_valid ? head.base : base_q;
  assign reads_in_flight = (stage_q[0].valid && !stage_q[0].zero) || (stage_q[1].valid && !stage_q[1].zero)
                        || (stage_q[2].valid && !stage_q[2].zero);
  assign err_range = err_range_q;
  assign err_release = err_release_q;

endmodule
