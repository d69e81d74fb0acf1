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

  localparam int LIST  = 4;
  localparam int PAIRS = LIST * (LIST - 1) / 2;

  typedef logic [DIR_ENTRIES-1:0] slots_t;

  function automatic slots_t decode(logic enable, logic [SLOT_W-1:0] slot);
    slots_t onehot;
    for (int s = 0; s < DIR_ENTRIES; s++) begin
      onehot[s] = enable && slot == SLOT_W'(s);
    end
    return onehot;
  endfunction

  function automatic logic [SLOT_W-1:0] encode(slots_t onehot);
    logic [SLOT_W-1:0] slot;
    slot = '0;
    for (int s = 0; s < DIR_ENTRIES; s++) begin
      slot = slot | (onehot[s] ? SLOT_W'(s) : '0);
    end
    return slot;
  endfunction

  function automatic int pair_index(int a, int b);
    return a * (2 * LIST - a - 1) / 2 + b - a - 1;
  endfunction

  // Record the order of use
  // older[i][j] is set when slot i was last used before slot j. One flop
  // holds each pair, so the order is exact however long a slot stays unused.
  // Slots used in the same cycle rank by slot number, the lower one older,
  // which is also the order that a reset or a clear leaves.
  slots_t                    used;
  slots_t [DIR_ENTRIES-1:0]  older;

  assign used = ref_slots | alloc_slots;

  for (genvar i = 0; i < DIR_ENTRIES; i++) begin : g_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < DIR_ENTRIES; j++) begin : g_column
      logic before_q;

      always_ff @(posedge clk) begin
        if (rst || clear) begin
          before_q <= 1'b1;
        end else begin
          before_q <= used[j] || (!used[i] && before_q);
        end
      end

      assign older[i][j] = before_q;
      assign older[j][i] = !before_q;
    end
  end

  // Decode the list
  logic [LIST-1:0]             list_valid_q;
  logic [LIST-1:0][SLOT_W-1:0] list_slot_q;
  slots_t [LIST-1:0]           list_below_q;
  logic [PAIRS-1:0]            order_q;
  slots_t [LIST-1:0]           list_hot;
  slots_t                      listed;

  always_comb begin
    listed = '0;
    for (int w = 0; w < LIST; w++) begin
      list_hot[w] = decode(list_valid_q[w], list_slot_q[w]);
      listed      = listed | list_hot[w];
    end
  end

  // Order the list entries
  logic [LIST-1:0][LIST-1:0] entry_older;
  logic [LIST-1:0][1:0]      rank;
  logic [LIST-1:0][LIST-1:0] select;

  always_comb begin
    entry_older = '0;
    for (int a = 0; a < LIST; a++) begin
      for (int b = a + 1; b < LIST; b++) begin
        entry_older[a][b] = order_q[pair_index(a, b)];
        entry_older[b][a] = !order_q[pair_index(a, b)];
      end
    end
  end

  always_comb begin
    for (int w = 0; w < LIST; w++) begin
      rank[w] = '0;
      for (int v = 0; v < LIST; v++) begin
        if (v != w) begin
          rank[w] = rank[w] + 2'(list_valid_q[v] && entry_older[v][w]);
        end
      end
    end
    for (int i = 0; i < LIST; i++) begin
      for (int w = 0; w < LIST; w++) begin
        select[i][w] = list_valid_q[w] && rank[w] == 2'(i);
      end
    end
  end

  // Skip entries hit by the pair under lookup
  logic [LIST-1:0] entry_hit;
  logic [LIST-1:0] entry_take;

  always_comb begin
    for (int w = 0; w < LIST; w++) begin
      entry_hit[w] = |(lookup_hit & decode(1'b1, list_slot_q[w]));
    end
  end

  always_comb begin
    cand_slot = '0;
    for (int i = 0; i < LIST; i++) begin
      cand_usable[i] = |(select[i] & ~entry_hit);
      for (int w = 0; w < LIST; w++) begin
        cand_slot[i] = cand_slot[i] | (select[i][w] ? list_slot_q[w] : '0);
      end
    end
    for (int w = 0; w < LIST; w++) begin
      entry_take[w] = 1'b0;
      for (int i = 0; i < LIST; i++) begin
        entry_take[w] = entry_take[w] || (cand_take[i] && select[i][w]);
      end
    end
  end

  assign cand_full = &list_valid_q;

  // Find the oldest eligible slot outside the list
  // The state is that of the previous cycle, whose pair is not yet counted:
  // its hits leave the counts at zero and its victims resident for one more
  // cycle. So the slots that the pair under lookup hit or took in the
  // previous cycle are masked, from registers that keep the decoders of the
  // committed pair off this path. The hits are masked whether the pair
  // committed or waited, because a waiting pair would otherwise drop the same
  // pick in every cycle and never get a candidate.
  slots_t taken;
  slots_t prior_q;
  slots_t eligible;
  slots_t pick_hot;
  logic   pick_valid;

  always_comb begin
    taken = '0;
    for (int w = 0; w < LIST; w++) begin
      taken = taken | (entry_take[w] ? list_hot[w] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      prior_q <= '0;
    end else begin
      prior_q <= lookup_hit | taken;
    end
  end

  assign eligible = (~slot_valid | (slot_resident & slot_unreferenced)) & ~listed & ~prior_q;

  always_comb begin
    for (int i = 0; i < DIR_ENTRIES; i++) begin
      pick_hot[i] = eligible[i];
      for (int j = 0; j < DIR_ENTRIES; j++) begin
        if (j != i) begin
          pick_hot[i] = pick_hot[i] && (!eligible[j] || older[i][j]);
        end
      end
    end
  end

  assign pick_valid = |eligible;

  // Find the slots used before the pick
  slots_t pick_below;

  always_comb begin
    for (int j = 0; j < DIR_ENTRIES; j++) begin
      pick_below[j] = |(pick_hot & older[j]);
    end
  end

  // Place the pick
  // The pick goes into the lowest entry that is empty at the start of the
  // cycle. With all four entries held, it replaces the youngest entry if it
  // is older than that entry, and is dropped otherwise. A pick that the pair
  // under lookup hits is dropped too. Entries taken or hit in this cycle are
  // emptied at the same edge.
  logic [LIST-1:0] pick_older;
  logic [LIST-1:0] youngest;
  logic [LIST-1:0] first_empty;
  logic [LIST-1:0] insert;
  logic            pick_cancel;

  assign pick_cancel = |(pick_hot & lookup_hit);

  always_comb begin
    for (int w = 0; w < LIST; w++) begin
      pick_older[w]  = |(pick_hot & list_below_q[w]);
      youngest[w]    = list_valid_q[w];
      first_empty[w] = !list_valid_q[w];
      for (int v = 0; v < LIST; v++) begin
        if (v != w) begin
          youngest[w] = youngest[w] && (!list_valid_q[v] || entry_older[v][w]);
        end
        if (v < w) begin
          first_empty[w] = first_empty[w] && list_valid_q[v];
        end
      end
    end
    for (int w = 0; w < LIST; w++) begin
      if (cand_full) begin
        insert[w] = pick_valid && !pick_cancel && youngest[w] && pick_older[w];
      end else begin
        insert[w] = pick_valid && !pick_cancel && first_empty[w];
      end
    end
  end

  // Update the list
  // list_below_q holds, for each entry, the slots used before it. A slot
  // used now moves behind every entry.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      list_valid_q <= '0;
    end else begin
      list_valid_q <= insert | (list_valid_q & ~entry_take & ~entry_hit);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_slot_q  <= '0;
      list_below_q <= '0;
      order_q      <= '0;
    end else begin
      for (int w = 0; w < LIST; w++) begin
        if (insert[w]) begin
          list_slot_q[w]  <= encode(pick_hot);
          list_below_q[w] <= pick_below & ~used;
        end else begin
          list_below_q[w] <= list_below_q[w] & ~used;
        end
      end
      for (int a = 0; a < LIST; a++) begin
        for (int b = a + 1; b < LIST; b++) begin
          if (insert[a]) begin
            order_q[pair_index(a, b)] <= pick_older[b];
          end else if (insert[b]) begin
            order_q[pair_index(a, b)] <= !pick_older[a];
          end
        end
      end
    end
  end

endmodule
