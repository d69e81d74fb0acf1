// Fetch port request queue
module pps_port_queue
  import pps_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              req_valid,
  output logic              req_ready,
  input  logic [SLOT_W-1:0] req_slot,
  input  logic [LINE_W-1:0] req_line,
  output logic              head_valid,
  output logic [BANKS-1:0]  head_bank,
  output logic [7:0]        head_row,
  input  logic              pop,
  output logic              busy
);

  logic [1:0]            valid_q;
  logic [1:0]            valid_next;
  logic [1:0][BANKS-1:0]  bank_q;
  logic [1:0][SLOT_W-1:0] slot_q;
  logic [1:0][LINE_W-1:0] line_q;
  logic                  ready_q;
  logic                  push;
  logic                  take_head;
  logic                  take_tail;
  logic [BANKS-1:0]      new_bank;
  logic [7:0]            new_row;
  logic [BANKS-1:0]      head_bank_unused;

  // Map the incoming line to its bank
  // Only the bank is needed at the pins. The row is looked up from the head
  // entry in the next cycle, beside arbitration, because the row table does
  // not fit behind the fetch-port input budget at 6, 10 or 12 banks.
  pps_line_map #(
    .BANKS(BANKS)
  ) line_map (
    .slot(req_slot),
    .line(req_line),
    .bank(new_bank),
    .row (new_row)
  );

  // Map the head entry to its row
  pps_line_map #(
    .BANKS(BANKS)
  ) head_map (
    .slot(slot_q[0]),
    .line(line_q[0]),
    .bank(head_bank_unused),
    .row (head_row)
  );

  assign push = req_valid & ready_q;

  // Pick the entries to load
  assign take_head = (~valid_q[0] | pop) & (valid_q[1] | push);
  assign take_tail = push & valid_q[0] & ~pop;

  // Count the entries
  assign valid_next[0] = valid_q[0] ? (~pop | valid_q[1] | push) : push;
  assign valid_next[1] = valid_q[1] ? ~pop : take_tail;

  // Keep the control state
  // req_ready says that the second entry will be free in the next cycle, so a
  // request taken while the head waits for its bank always finds room.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      ready_q <= ~valid_next[1];
    end
  end

  // Load the entries
  always_ff @(posedge clk) begin
    if (take_head) begin
      bank_q[0] <= valid_q[1] ? bank_q[1] : new_bank;
      slot_q[0] <= valid_q[1] ? slot_q[1] : req_slot;
      line_q[0] <= valid_q[1] ? line_q[1] : req_line;
    end
    if (take_tail) begin
      bank_q[1] <= new_bank;
      slot_q[1] <= req_slot;
      line_q[1] <= req_line;
    end
  end

  assign req_ready  = ready_q;
  assign head_valid = valid_q[0];
  assign head_bank  = bank_q[0];
  assign busy       = valid_q[0] | push;

endmodule
