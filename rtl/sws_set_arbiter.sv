// Bank set arbiter: one grant a cycle for a whole set of banks.
//
// The fill's write wins when its buffer flags it urgent and otherwise takes cycles that no read
// wants. Two readers that meet are served alternately: the one that lost the last conflict wins.
// The winner's operation is steered onto every bank of the set in the same cycle.
module sws_set_arbiter #(
  parameter int BANKS = 4,
  parameter int WIDTH = 64,
  parameter int READERS = 2
) (
  // Only the two-reader arbiter has state
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        clk,
  input  logic                        rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        hold,

  input  logic                        write_valid,
  input  logic                        write_urgent,
  input  logic [BANKS-1:0]            write_banks,
  input  logic [7:0]                  write_address,
  input  logic [BANKS*WIDTH-1:0]      write_data,
  output logic                        write_grant,

  input  logic [READERS-1:0]          read_valid,
  input  logic [READERS*BANKS-1:0]    read_banks,
  input  logic [READERS*BANKS*8-1:0]  read_address,
  output logic [READERS-1:0]          read_grant,

  output logic [BANKS-1:0]            bank_men,
  output logic [BANKS-1:0]            bank_wen,
  output logic [BANKS*8-1:0]          bank_address,
  output logic [BANKS*WIDTH-1:0]      bank_wdata
);

  logic any_read;

  assign any_read = |read_valid;
  assign write_grant = !hold && write_valid && (write_urgent || !any_read);

  // Reader choice
  if (READERS == 2) begin : g_two_readers
    logic priority_q;
    logic conflict;

    assign conflict = read_valid[0] && read_valid[1];
    assign read_grant[0] = !hold && !write_grant && read_valid[0] && !(conflict && priority_q);
    assign read_grant[1] = !hold && !write_grant && read_valid[1] && !(conflict && !priority_q);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        priority_q <= 1'b0;
      end else if (conflict && !write_grant && !hold) begin
        priority_q <= !priority_q;
      end
    end
  end else begin : g_one_reader
    assign read_grant[0] = !hold && !write_grant && read_valid[0];
  end

  // Steer the winner onto the banks
  always_comb begin
    bank_men = '0;
    bank_wen = '0;
    bank_address = '0;
    if (write_grant) begin
      bank_men = write_banks;
      bank_wen = write_banks;
      bank_address = {BANKS{write_address}};
    end
    for (int r = 0; r < READERS; r++) begin
      if (read_grant[r]) begin
        bank_men = read_banks[BANKS*r +: BANKS];
        bank_address = read_address[BANKS*8*r +: BANKS*8];
      end
    end
  end

  // Reads ignore the data pins, so the write data goes to every bank as it is
  assign bank_wdata = write_data;

endmodule
