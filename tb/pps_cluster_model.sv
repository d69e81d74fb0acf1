// Shader-cluster fetch port model
module pps_cluster_model #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] slot_held,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [6:0]   req_slot,
  output logic [4:0]   req_line
);
  import pps_bench_pkg::*;

  localparam int MODE_OFF       = 0;
  localparam int MODE_RANDOM    = 1;
  localparam int MODE_BANKS     = 2;
  localparam int MODE_SAME_BANK = 3;
  localparam int MODE_PROBE     = 4;

  // Settings
  int          mode           = MODE_OFF;
  int unsigned valid_percent  = 50;
  int unsigned unheld_percent = 0;
  int unsigned banks          = BANKS;
  int unsigned same_bank      = 0;
  int unsigned slot_limit     = DIR_ENTRIES;

  // Outputs as computed at the rising edge, driven at the falling edge
  logic            req_valid_next = '0;
  logic [6:0]      req_slot_next = '0;
  logic [4:0]      req_line_next = '0;

  longint unsigned cycle = 0;
  longint unsigned requests = 0;
  logic [63:0]     random_state = 64'hC1C1_0000_0000_0001;

  // Seed the generator
  function automatic void seed(int unsigned value);
    random_state = mix64(64'(value) ^ 64'(PORT) ^ 64'hC1C1_0000);
  endfunction

  // Draw a bounded random value
  function automatic int unsigned pick(int unsigned bound);
    random_state = random_step(random_state);
    return random_value(random_state, bound);
  endfunction

  // Pick a held slot, or -1 when none is held
  function automatic int held_slot();
    int unsigned count;
    int unsigned choice;
    count = $countones(slot_held);
    if (count == 0) begin
      return -1;
    end
    choice = pick(count);
    for (int slot = 0; slot < 128; slot++) begin
      if (slot_held[slot]) begin
        if (choice == 0) begin
          return slot;
        end
        choice--;
      end
    end
    return -1;
  endfunction

  // Pick a line of a slot that falls in a bank
  function automatic int unsigned line_in_bank(int unsigned slot, int unsigned bank);
    int unsigned first;
    first = (bank + banks - ((slot * 32) % banks)) % banks;
    return first + banks * pick((31 - first) / banks + 1);
  endfunction

  // Count cycles
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive requests
  always_ff @(posedge clk) begin
    if (req_valid && req_ready && !rst) begin
      requests <= requests + 1;
    end
    if (rst && mode != MODE_PROBE) begin
      req_valid_next <= 1'b0;
    end else begin
      int slot;
      int unsigned line;
      bit want;
      want = 1'b0;
      slot = -1;
      line = pick(32);
      case (mode)
        MODE_RANDOM: want = (pick(100) < valid_percent);
        MODE_BANKS: want = 1'b1;
        MODE_SAME_BANK: want = 1'b1;
        MODE_PROBE: want = 1'b1;
        default: want = 1'b0;
      endcase
      if (want) begin
        if (mode == MODE_PROBE || pick(100) < unheld_percent) begin
          slot = int'(pick(slot_limit));
        end else begin
          slot = held_slot();
        end
      end
      if (slot >= 0) begin
        // Keep the four ports on four different banks
        if (mode == MODE_BANKS) begin
          line = line_in_bank(slot, int'((cycle + PORT * (banks / 4)) % banks));
        end else if (mode == MODE_SAME_BANK) begin
          line = line_in_bank(slot, same_bank);
        end
        req_valid_next <= 1'b1;
        req_slot_next  <= slot[6:0];
        req_line_next  <= line[4:0];
      end else begin
        req_valid_next <= 1'b0;
      end
    end
  end

  // Drive the pins away from the rising edge, so that clock-gated flops in the design never race them
  always @(negedge clk) begin
    req_valid <= req_valid_next;
    req_slot  <= req_slot_next;
    req_line  <= req_line_next;
  end

endmodule
