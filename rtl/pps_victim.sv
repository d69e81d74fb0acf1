// Victim select

module pps_victim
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

  localparam int AGE_W  = 8;
  localparam int KEY_W  = AGE_W + 1;
  localparam int LIST   = 4;
  localparam int PAIRS  = LIST * (LIST - 1) / 2;
  localparam int LEAVES = 1 << $clog2(DIR_ENTRIES);
  localparam int GROUPS = 8;
  localparam int SPAN   = LEAVES / GROUPS;

  // Put the free flag above the age, so that free slots rank oldest
  typedef logic [KEY_W-1:0] key_t;

  function automatic logic [DIR_ENTRIES-1:0] decode(logic enable, logic [SLOT_W-1:0] slot);
    logic [DIR_ENTRIES-1:0] onehot;
    for (int s = 0; s < DIR_ENTRIES; s++) begin
      onehot[s] = enable && slot == SLOT_W'(s);
    end
    return onehot;
  endfunction

  // Break ties towards the lower slot number
  function automatic logic older(key_t key_a, logic [SLOT_W-1:0] slot_a,
                                 key_t key_b, logic [SLOT_W-1:0] slot_b);
    return key_a > key_b || (key_a == key_b && slot_a < slot_b);
  endfunction

  function automatic key_t age_step(key_t key, logic step);
    key_t next;
    next = key;
    if (step && !key[AGE_W] && key[AGE_W-1:0] != '1) begin
      next = key + 1'b1;
    end
    return next;
  endfunction

  function automatic int pair_index(int a, int b);
    return a * (2 * LIST - a - 1) / 2 + b - a - 1;
  endfunction

  logic [DIR_ENTRIES-1:0][AGE_W-1:0] age_q;
  logic [DIR_ENTRIES-1:0]            recent_q;
  logic [DIR_ENTRIES-1:0]            earlier_q;
  logic [DIR_ENTRIES-1:0]            blocked_q;
  logic                              allocating;

  logic [LIST-1:0]                   list_valid_q;
  logic [LIST-1:0][SLOT_W-1:0]       list_slot_q;
  key_t [LIST-1:0]                   list_key_q;
  logic [PAIRS-1:0]                  order_q;

  logic [GROUPS-1:0]                 group_valid_q;
  key_t [GROUPS-1:0]                 group_key_q;
  logic [GROUPS-1:0][SLOT_W-1:0]     group_slot_q;
  logic [GROUPS-1:0][SPAN-1:0]       group_hot_q;
  logic                              group_step_q;

  logic                              pick_valid_q;
  key_t                              pick_key_q;
  logic [SLOT_W-1:0]                 pick_slot_q;
  logic [1:0]                        pick_steps_q;
  logic [GROUPS-1:0]                 pick_group_q;
  logic [SPAN-1:0]                   pick_hot_q;

  // Age valid slots in every cycle that allocates
  assign allocating = |alloc_slots;

  always_ff @(posedge clk) begin
    for (int s = 0; s < DIR_ENTRIES; s++) begin
      if (rst || clear || alloc_slots[s]) begin
        age_q[s] <= '0;
      end else if (allocating && slot_valid[s] && age_q[s] != '1) begin
        age_q[s] <= age_q[s] + 1'b1;
      end
    end
  end

  // Keep the slots of the last three pairs
  always_ff @(posedge clk) begin
    if (rst) begin
      recent_q  <= '0;
      earlier_q <= '0;
    end else begin
      recent_q  <= ref_slots;
      earlier_q <= recent_q;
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

  // Find eligible slots
  // Every mask comes from a register, to keep decoders out of the first tree
  // stage. blocked_q holds last cycle's list and pick, which covers this
  // cycle's list. The slots still in the tree, the group winners and the
  // pick, are masked through one-hot vectors that the tree carries beside its
  // slot numbers, so that no slot is picked twice and the lowest of equal
  // slots comes next. The pair of the previous cycle is left to the counts
  // and to the cancel before a pick enters the list.
  logic [DIR_ENTRIES-1:0] blocked_next;
  logic [DIR_ENTRIES-1:0] in_tree;
  logic [DIR_ENTRIES-1:0] eligible;

  always_comb begin
    for (int j = 0; j < DIR_ENTRIES; j++) begin
      in_tree[j] = (group_valid_q[j / SPAN] && group_hot_q[j / SPAN][j % SPAN])
                   || (pick_valid_q && pick_group_q[j / SPAN] && pick_hot_q[j % SPAN]);
    end
  end

  always_comb begin
    blocked_next = decode(pick_valid_q, pick_slot_q);
    for (int w = 0; w < LIST; w++) begin
      blocked_next = blocked_next | decode(list_valid_q[w], list_slot_q[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      blocked_q <= '0;
    end else begin
      blocked_q <= blocked_next;
    end
  end

  assign eligible = (~slot_valid | (slot_resident & slot_unreferenced))
                    & ~(recent_q | blocked_q | in_tree);

  // Reduce the slots to eight group winners
  logic [KEY_W:0]    node_key  [1:2*LEAVES-1];
  logic [SLOT_W-1:0] node_slot [1:2*LEAVES-1];
  logic [SPAN-1:0]   node_hot  [1:2*LEAVES-1];

  for (genvar j = 0; j < LEAVES; j++) begin : g_leaf
    if (j < DIR_ENTRIES) begin : g_slot
      assign node_key[LEAVES+j] = {eligible[j], !slot_valid[j], age_q[j]};
    end else begin : g_pad
      assign node_key[LEAVES+j] = '0;
    end
    assign node_slot[LEAVES+j] = SLOT_W'(j);
    assign node_hot[LEAVES+j]  = SPAN'(1) << (j % SPAN);
  end

  for (genvar i = GROUPS; i < LEAVES; i++) begin : g_node
    logic right;
    assign right        = node_key[2*i+1] > node_key[2*i];
    assign node_key[i]  = right ? node_key[2*i+1] : node_key[2*i];
    assign node_slot[i] = right ? node_slot[2*i+1] : node_slot[2*i];
    assign node_hot[i]  = right ? node_hot[2*i+1] : node_hot[2*i];
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      group_valid_q <= '0;
      group_key_q   <= '0;
      group_slot_q  <= '0;
      group_hot_q   <= '0;
      group_step_q  <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_valid_q[g] <= node_key[GROUPS+g][KEY_W];
        group_key_q[g]   <= node_key[GROUPS+g][KEY_W-1:0];
        group_slot_q[g]  <= node_slot[GROUPS+g];
        group_hot_q[g]   <= node_hot[GROUPS+g];
      end
      group_step_q <= allocating;
    end
  end

  // Reduce the group winners to one pick
  logic [KEY_W:0]      final_key   [1:2*GROUPS-1];
  logic [SLOT_W-1:0]   final_slot  [1:2*GROUPS-1];
  logic [GROUPS-1:0]   final_group [1:2*GROUPS-1];
  logic [SPAN-1:0]     final_hot   [1:2*GROUPS-1];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign final_key[GROUPS+g]   = {group_valid_q[g], group_key_q[g]};
    assign final_slot[GROUPS+g]  = group_slot_q[g];
    assign final_group[GROUPS+g] = GROUPS'(1) << g;
    assign final_hot[GROUPS+g]   = group_hot_q[g];
  end

  for (genvar i = 1; i < GROUPS; i++) begin : g_final
    logic right;
    assign right          = final_key[2*i+1] > final_key[2*i];
    assign final_key[i]   = right ? final_key[2*i+1] : final_key[2*i];
    assign final_slot[i]  = right ? final_slot[2*i+1] : final_slot[2*i];
    assign final_group[i] = right ? final_group[2*i+1] : final_group[2*i];
    assign final_hot[i]   = right ? final_hot[2*i+1] : final_hot[2*i];
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pick_valid_q <= 1'b0;
      pick_key_q   <= '0;
      pick_slot_q  <= '0;
      pick_steps_q <= '0;
      pick_group_q <= '0;
      pick_hot_q   <= '0;
    end else begin
      pick_valid_q <= final_key[1][KEY_W];
      pick_key_q   <= final_key[1][KEY_W-1:0];
      pick_slot_q  <= final_slot[1];
      pick_steps_q <= 2'(group_step_q) + 2'(allocating);
      pick_group_q <= final_group[1];
      pick_hot_q   <= final_hot[1];
    end
  end

  // Bring the pick's age up to date
  // Ages rose by one in each cycle that allocated since the tree read them.
  logic [AGE_W:0] pick_age_sum;
  key_t           pick_key;

  assign pick_age_sum = {1'b0, pick_key_q[AGE_W-1:0]} + (AGE_W+1)'(pick_steps_q);

  always_comb begin
    pick_key = pick_key_q;
    if (!pick_key_q[AGE_W]) begin
      pick_key[AGE_W-1:0] = pick_age_sum[AGE_W] ? '1 : pick_age_sum[AGE_W-1:0];
    end
  end

  // Cancel a pick used in this cycle or the three before
  // The tree read its slots three cycles ago, without the pair of that cycle.
  logic pick_cancel;

  assign pick_cancel = |(decode(1'b1, pick_slot_q)
                         & (lookup_hit | ref_slots | recent_q | earlier_q));

  // Place the pick
  // The pick goes into the lowest entry that is empty at the start of the
  // cycle. With all four entries held, it replaces the youngest entry if it
  // is older than that entry, and is dropped otherwise. Entries taken or hit
  // in this cycle are emptied at the same edge.
  logic [LIST-1:0] pick_older;
  logic [LIST-1:0] youngest;
  logic [LIST-1:0] first_empty;
  logic [LIST-1:0] insert;

  always_comb begin
    for (int w = 0; w < LIST; w++) begin
      pick_older[w]  = older(pick_key, pick_slot_q, list_key_q[w], list_slot_q[w]);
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
        insert[w] = pick_valid_q && !pick_cancel && youngest[w] && pick_older[w];
      end else begin
        insert[w] = pick_valid_q && !pick_cancel && first_empty[w];
      end
    end
  end

  // Update the list
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      list_valid_q <= '0;
    end else begin
      list_valid_q <= insert | (list_valid_q & ~entry_take & ~entry_hit);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_slot_q <= '0;
      list_key_q  <= '0;
      order_q     <= '0;
    end else begin
      for (int w = 0; w < LIST; w++) begin
        if (insert[w]) begin
          list_slot_q[w] <= pick_slot_q;
          list_key_q[w]  <= age_step(pick_key, allocating);
        end else begin
          list_key_q[w]  <= age_step(list_key_q[w], allocating);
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
