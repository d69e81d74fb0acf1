// Line map row miter
module line_map_miter
  import pps_pkg::*;
#(
  parameter int BANKS       = 8,
  parameter bit INVERT_BIT3 = 1'b0
) (
  input  logic [SLOT_W-1:0] slot,
  input  logic [LINE_W-1:0] line,
  output logic              same_row
);

  logic [LINE_W-1:0] changed_line;
  logic [7:0]        original_row;
  logic [7:0]        changed_row;

  // Force line bit 0 high, or invert bit 3 for the control
  // Bits 1 and 2 make no difference to the row at 8 or 12 banks either, so
  // the control flips bit 3, which changes the row of some lines at every
  // bank count.
  assign changed_line = INVERT_BIT3 ? (line ^ LINE_W'(8)) : (line | LINE_W'(1));

  pps_line_map #(
    .BANKS(BANKS)
  ) original (
    .slot(slot),
    .line(line),
    .bank(),
    .row (original_row)
  );

  pps_line_map #(
    .BANKS(BANKS)
  ) changed (
    .slot(slot),
    .line(changed_line),
    .bank(),
    .row (changed_row)
  );

  assign same_row = original_row == changed_row;

endmodule
