// Least-recently-used victim select

module pps_victim_lru
  import pps_pkg::*;
#(
  parameter int DIR_ENTRIES = 64
) (
  input  logic                   clk,
  input  logic                   rst,

  // Slot state
  input  logic [DIR_ENTRIES-1:0] slot_valid,
  input  logic [DIR_ENTRIES-1:0] slot_resident,
  input  logic [DIR_ENTRIES-1:0] slot_unreferenced,
  input  logic                   clear,

  // Pair committed in the previous cycle
  input  logic [DIR_ENTRIES-1:0] ref_slots,
  input  logic [DIR_ENTRIES-1:0] alloc_slots,

  // Pair under lookup
  input  logic [DIR_ENTRIES-1:0] lookup_hit,
  input  logic [3:0]             cand_take,

  // Ready list, oldest first
  output logic [3:0]             cand_usable,
  output logic [3:0][SLOT_W-1:0] cand_slot,
  output logic                   cand_full
);

  localparam int LIST = 4;

  typedef logic [DIR_ENTRIES-1:0] slots_t;
  typedef logic [LIST:1]          count_t;

  function automatic logic [SLOT_W-1:0] encode(slots_t onehot);
    logic [SLOT_W-1:0] slot;
    slot = '0;
    for (int s = 0; s < DIR_ENTRIES; s++) begin
      slot = slot | (onehot[s] ? SLOT_W'(s) : '0);
    end
    return slot;
  endfunction

  // Add two counts held as thermometer codes, saturating at four
  function automatic count_t add(count_t a, count_t b);
    count_t sum;
    for (int k = 1; k <= LIST; k++) begin
      sum[k] = a[k] || b[k];
      for (int i = 1; i < k; i++) begin
        sum[k] = sum[k] || (a[i] && b[k-i]);
      end
    end
    return sum;
  endfunction

  // Record the order of use
  // before_q of the pair (i, j) is set when slot i was last used before slot
  // j. One flop holds each pair, so the order is exact however long a slot
  // stays unused. Slots used in the same cycle rank by slot number, the lower
  // one older, which is also the order that a reset or a clear leaves.
  slots_t                   used;
  slots_t [DIR_ENTRIES-1:0] used_before;

  assign used = ref_slots | alloc_slots;

  for (genvar i = 0; i < DIR_ENTRIES; i++) begin : g_row
    assign used_before[i][i] = 1'b0;
    for (genvar j = i + 1; j < DIR_ENTRIES; j++) begin : g_column
      logic before_q;

      always_ff @(posedge clk) begin
        if (rst || clear) begin
          before_q <= 1'b1;
        end else begin
          before_q <= used[j] || (!used[i] && before_q);
        end
      end

      assign used_before[j][i] = before_q;
      assign used_before[i][j] = !before_q;
    end
  end

  // Skip entries used in this cycle or the previous one
  // prior_q holds the slots that the previous cycle's pair hit or took,
  // whether it committed or waited. A waiting pair hits the same slots again,
  // and a committed pair's uses reach the counts only at the end of this
  // cycle.
  logic [LIST-1:0]             list_valid_q;
  logic [LIST-1:0][SLOT_W-1:0] list_slot_q;
  slots_t [LIST-1:0]           list_hot_q;
  slots_t                      prior_q;
  slots_t                      taken;
  logic [LIST-1:0]             entry_used;

  always_comb begin
    taken = '0;
    for (int w = 0; w < LIST; w++) begin
      entry_used[w]  = |(list_hot_q[w] & (lookup_hit | prior_q));
      cand_usable[w] = list_valid_q[w] && !entry_used[w];
      cand_slot[w]   = list_slot_q[w];
      taken          = taken | (cand_take[w] ? list_hot_q[w] : '0);
    end
  end

  assign cand_full = &list_valid_q;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      prior_q <= '0;
    end else begin
      prior_q <= lookup_hit | taken;
    end
  end

  // Find the eligible slots
  // The counts still leave out the previous cycle's pair, so its slots are
  // masked by prior_q.
  slots_t eligible;

  assign eligible = (~slot_valid | (slot_resident & slot_unreferenced)) & ~prior_q;

  // Rank every eligible slot by the eligible slots used before it
  // Each rank is counted up to four in a balanced tree of thermometer adders.
  localparam int LEVELS = $clog2(DIR_ENTRIES);

  count_t [DIR_ENTRIES-1:0] rank;
  slots_t [LIST-1:0]        list_hot;

  for (genvar i = 0; i < DIR_ENTRIES; i++) begin : g_rank
    count_t [LEVELS:0][(1 << LEVELS)-1:0] node;

    for (genvar s = 0; s < (1 << LEVELS); s++) begin : g_leaf
      if (s < DIR_ENTRIES) begin : g_slot
        assign node[0][s] = count_t'(eligible[s] && used_before[i][s]);
      end else begin : g_pad
        assign node[0][s] = '0;
      end
    end

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      for (genvar s = 0; s < (1 << (LEVELS - level - 1)); s++) begin : g_node
        assign node[level+1][s] = add(node[level][2*s], node[level][2*s+1]);
      end
    end

    assign rank[i] = node[LEVELS][0];
  end

  always_comb begin
    for (int s = 0; s < DIR_ENTRIES; s++) begin
      list_hot[0][s] = eligible[s] && !rank[s][1];
      for (int k = 1; k < LIST; k++) begin
        list_hot[k][s] = eligible[s] && rank[s][k] && !rank[s][k+1];
      end
    end
  end

  // Rebuild the list in every cycle
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      list_valid_q <= '0;
    end else begin
      for (int k = 0; k < LIST; k++) begin
        list_valid_q[k] <= |list_hot[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LIST; k++) begin
      list_hot_q[k]  <= list_hot[k];
      list_slot_q[k] <= encode(list_hot[k]);
    end
  end

endmodule
