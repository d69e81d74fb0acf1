// Store line to bank and row
module pps_line_map
  import pps_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic [SLOT_W-1:0] slot,
  input  logic [LINE_W-1:0] line,
  output logic [BANKS-1:0]  bank,
  output logic [7:0]        row
);

  localparam int SLOTS = 2 ** SLOT_W;
  localparam int LINES = 2 ** LINE_W;
  localparam int SUMS  = 64;

  logic [7:0] slot_row;
  logic [3:0] slot_bank;
  logic [5:0] sum;
  logic [2:0] carry;

  // Look up the first line of the slot
  // Rows wrap at 256 for slots at or beyond DIR_ENTRIES, whose data is undefined.
  always_comb begin
    slot_row  = '0;
    slot_bank = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_row  = slot_row | ({8{slot == SLOT_W'(s)}} & 8'((s * LINES) / BANKS));
      slot_bank = slot_bank | ({4{slot == SLOT_W'(s)}} & 4'((s * LINES) % BANKS));
    end
  end

  // Add the line to the slot's first bank
  assign sum = 6'(slot_bank) + 6'(line);

  // Wrap the sum into the bank row
  always_comb begin
    bank  = '0;
    carry = '0;
    for (int n = 0; n < SUMS; n++) begin
      bank  = bank | ({BANKS{sum == 6'(n)}} & (BANKS'(1) << (n % BANKS)));
      carry = carry | ({3{sum == 6'(n)}} & 3'(n / BANKS));
    end
  end

  assign row = slot_row + 8'(carry);

endmodule
