// Residency directory

module pps_directory
  import pps_pkg::*;
#(
  parameter int DIR_ENTRIES = 64
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // Pairs from the scanner
  input  logic                     pair_valid,
  output logic                     pair_ready,
  input  logic [1:0]               pair_mask,
  input  logic [1:0][ENTRY_W-1:0]  pair_entry,

  // Looked-up pairs to the release unit
  output logic                     rel_valid,
  input  logic                     rel_ready,
  output logic [1:0]               rel_mask,
  output draw_t [1:0]              rel_draw,

  // Allocations to the fetch sequencer
  output logic [3:0]               alloc_valid,
  output logic [3:0][SLOT_W-1:0]   alloc_slot,
  output logic [3:0][HANDLE_W-1:0] alloc_handle,

  input  logic                     load_done_valid,
  input  logic [SLOT_W-1:0]        load_done_slot,

  // Completion credits
  input  logic [1:0]               credit_valid,
  input  logic [1:0][SLOT_W-1:0]   credit_vslot,
  input  logic [1:0][SLOT_W-1:0]   credit_fslot,

  output logic [DIR_ENTRIES-1:0]   resident,
  input  logic                     invalidate_go,
  output logic                     refs_zero,
  output logic                     credit_error,
  output logic [2:0]               hit_count,
  output logic [2:0]               miss_count
);

  localparam int COUNT_W = 10;
  localparam int LIST    = 4;
  localparam int HOLD_W  = 4;

  function automatic logic [DIR_ENTRIES-1:0] decode(logic enable, logic [SLOT_W-1:0] slot);
    logic [DIR_ENTRIES-1:0] onehot;
    for (int s = 0; s < DIR_ENTRIES; s++) begin
      onehot[s] = enable && slot == SLOT_W'(s);
    end
    return onehot;
  endfunction

  // Count four bits as a thermometer code, bit k set for at least k ones
  function automatic logic [4:1] at_least(logic [3:0] bits);
    logic [4:1] code;
    code[1] = |bits;
    code[2] = (bits[0] && bits[1]) || (bits[0] && bits[2]) || (bits[0] && bits[3])
              || (bits[1] && bits[2]) || (bits[1] && bits[3]) || (bits[2] && bits[3]);
    code[3] = (bits[0] && bits[1] && bits[2]) || (bits[0] && bits[1] && bits[3])
              || (bits[0] && bits[2] && bits[3]) || (bits[1] && bits[2] && bits[3]);
    code[4] = &bits;
    return code;
  endfunction

  logic                                  gclk;
  logic                                  active_q;
  logic [HOLD_W-1:0]                     hold_q;

  logic                                  stage_valid_q;
  logic [1:0]                            stage_mask_q;
  logic [1:0][ENTRY_W-1:0]               stage_entry_q;
  logic                                  skid_valid_q;
  logic [1:0]                            skid_mask_q;
  logic [1:0][ENTRY_W-1:0]               skid_entry_q;

  logic [DIR_ENTRIES-1:0][HANDLE_W-1:0]  tag_q;
  logic [DIR_ENTRIES-1:0]                valid_q;
  logic [DIR_ENTRIES-1:0]                resident_q;
  logic [DIR_ENTRIES-1:0][COUNT_W-1:0]   count_q;
  logic [DIR_ENTRIES-1:0]                unreferenced_q;

  logic                                  done_valid_q;
  logic [SLOT_W-1:0]                     done_slot_q;
  logic                                  invalidate_q;
  logic [3:0]                            credit_valid_q;
  logic [3:0][SLOT_W-1:0]                credit_slot_q;

  logic [3:0]                            cand_usable;
  logic [3:0][SLOT_W-1:0]                cand_slot;
  logic [3:0]                            cand_take;
  logic                                  cand_full;

  logic                                  commit;
  logic                                  stage_load;

  // Hold one pair behind the lookup stage
  // The skid entry keeps pair_ready a register output.
  assign pair_ready = !skid_valid_q;
  assign stage_load = !stage_valid_q || commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
      stage_mask_q  <= '0;
      skid_valid_q  <= 1'b0;
      skid_mask_q   <= '0;
    end else begin
      if (stage_load) begin
        stage_valid_q <= skid_valid_q || pair_valid;
        stage_mask_q  <= skid_valid_q ? skid_mask_q : pair_mask;
      end
      if (!skid_valid_q) begin
        skid_mask_q <= pair_mask;
      end
      skid_valid_q <= !stage_load && (skid_valid_q || pair_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_entry_q <= skid_valid_q ? skid_entry_q : pair_entry;
    end
    if (!skid_valid_q) begin
      skid_entry_q <= pair_entry;
    end
  end

  // Split the pair into handle positions
  logic [3:0][HANDLE_W-1:0] handle;
  logic [3:0]               active;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      handle[2*e]   = stage_entry_q[e][VHANDLE_LSB +: HANDLE_W];
      handle[2*e+1] = stage_entry_q[e][FHANDLE_LSB +: HANDLE_W];
      active[2*e]   = stage_valid_q && stage_mask_q[e];
      active[2*e+1] = stage_valid_q && stage_mask_q[e];
    end
  end

  // Decode last cycle's allocations
  logic [3:0][DIR_ENTRIES-1:0]          alloc_decode;
  logic [DIR_ENTRIES-1:0]               alloc_vector;
  logic [DIR_ENTRIES-1:0][HANDLE_W-1:0] alloc_tag;

  always_comb begin
    alloc_vector = '0;
    for (int p = 0; p < 4; p++) begin
      alloc_decode[p] = decode(alloc_valid[p], alloc_slot[p]);
      alloc_vector    = alloc_vector | alloc_decode[p];
    end
    for (int s = 0; s < DIR_ENTRIES; s++) begin
      alloc_tag[s] = '0;
      for (int p = 0; p < 4; p++) begin
        alloc_tag[s] = alloc_tag[s] | (alloc_decode[p][s] ? alloc_handle[p] : '0);
      end
    end
  end

  // Match every handle against the directory and the bypass
  // Last cycle's allocations match through the bypass until their tags are
  // written at the end of this cycle, so their old tags are masked.
  logic [3:0][DIR_ENTRIES-1:0] dir_hit;
  logic [3:0][3:0]             bypass_hit;
  logic [3:0]                  hit;
  logic [DIR_ENTRIES-1:0]      lookup_hit;
  logic [3:0][SLOT_W-1:0]      hit_slot;

  always_comb begin
    lookup_hit = '0;
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < DIR_ENTRIES; s++) begin
        dir_hit[p][s] = active[p] && valid_q[s] && !alloc_vector[s] && tag_q[s] == handle[p];
      end
      for (int k = 0; k < 4; k++) begin
        bypass_hit[p][k] = alloc_valid[k] && alloc_handle[k] == handle[p];
      end
      hit[p]     = |dir_hit[p] || |bypass_hit[p];
      lookup_hit = lookup_hit | dir_hit[p];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      hit_slot[p] = '0;
      for (int s = 0; s < DIR_ENTRIES; s++) begin
        hit_slot[p] = hit_slot[p] | (dir_hit[p][s] ? SLOT_W'(s) : '0);
      end
      for (int k = 0; k < 4; k++) begin
        hit_slot[p] = hit_slot[p] | (bypass_hit[p][k] ? alloc_slot[k] : '0);
      end
    end
  end

  // Merge repeated handles within the pair
  // A repeated handle takes the slot of its first position and counts as a
  // hit.
  logic [3:0]      first;
  logic [3:0][3:0] source;

  always_comb begin
    source = '0;
    for (int p = 0; p < 4; p++) begin
      first[p] = active[p];
      for (int q = 0; q < p; q++) begin
        if (active[q] && handle[q] == handle[p]) begin
          source[p][q] = first[p];
          first[p]     = 1'b0;
        end
      end
    end
  end

  // Rank the misses and the usable candidates
  // One-hot ranks and thermometer counts keep adders out of the loop.
  logic [3:0]      miss;
  logic [3:0][3:0] miss_rank;
  logic [3:0][3:0] usable_rank;
  logic [4:1]      miss_at_least;
  logic [4:1]      usable_at_least;
  logic [2:0]      miss_total;
  logic [2:0]      active_total;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      miss[p] = first[p] && !hit[p];
    end
    miss_rank   = '0;
    usable_rank = '0;
    for (int p = 0; p < 4; p++) begin
      miss_rank[p][0]   = 1'b1;
      usable_rank[p][0] = 1'b1;
      for (int q = 0; q < p; q++) begin
        miss_rank[p]   = miss[q] ? {miss_rank[p][2:0], 1'b0} : miss_rank[p];
        usable_rank[p] = cand_usable[q] ? {usable_rank[p][2:0], 1'b0} : usable_rank[p];
      end
    end
    miss_at_least   = at_least(miss);
    usable_at_least = at_least(cand_usable);
  end

  always_comb begin
    active_total = '0;
    miss_total   = '0;
    for (int p = 0; p < 4; p++) begin
      active_total = active_total + 3'(active[p]);
      miss_total   = miss_total + 3'(miss[p]);
    end
  end

  // Give the n-th miss the n-th usable candidate
  logic [3:0][LIST-1:0]   assign_to;
  logic [3:0][SLOT_W-1:0] new_slot;
  logic [3:0][SLOT_W-1:0] own_slot;
  logic [3:0][SLOT_W-1:0] slot;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      new_slot[p] = '0;
      for (int i = 0; i < LIST; i++) begin
        assign_to[p][i] = miss[p] && cand_usable[i] && |(miss_rank[p] & usable_rank[i]);
        new_slot[p]     = new_slot[p] | (assign_to[p][i] ? cand_slot[i] : '0);
      end
      own_slot[p] = hit_slot[p] | new_slot[p];
    end
    for (int p = 0; p < 4; p++) begin
      slot[p] = first[p] ? own_slot[p] : '0;
      for (int q = 0; q < p; q++) begin
        slot[p] = slot[p] | (source[p][q] ? own_slot[q] : '0);
      end
    end
  end

  // Commit the whole pair or nothing
  logic enough;

  always_comb begin
    enough = 1'b1;
    for (int k = 1; k <= 4; k++) begin
      enough = enough && (!miss_at_least[k] || usable_at_least[k]);
    end
  end

  assign commit = stage_valid_q && rel_ready && enough;

  // Take the first usable candidates, one per miss
  always_comb begin
    for (int i = 0; i < LIST; i++) begin
      cand_take[i] = 1'b0;
      for (int k = 1; k <= 4; k++) begin
        cand_take[i] = cand_take[i] || (usable_rank[i][k-1] && miss_at_least[k]);
      end
      cand_take[i] = commit && cand_usable[i] && cand_take[i];
    end
  end

  // Register the looked-up pair and its allocations
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid   <= 1'b0;
      rel_mask    <= '0;
      alloc_valid <= '0;
      hit_count   <= '0;
      miss_count  <= '0;
    end else begin
      rel_valid   <= commit;
      rel_mask    <= stage_mask_q;
      alloc_valid <= commit ? miss : '0;
      hit_count   <= commit ? active_total - miss_total : '0;
      miss_count  <= commit ? miss_total : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      rel_draw[e].tile_end <= stage_entry_q[e][TILE_END_BIT];
      rel_draw[e].index    <= stage_entry_q[e][14:0];
      rel_draw[e].vslot    <= slot[2*e];
      rel_draw[e].fslot    <= slot[2*e+1];
    end
    alloc_slot   <= new_slot;
    alloc_handle <= handle;
  end

  // Register the slow inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid_q   <= 1'b0;
      invalidate_q   <= 1'b0;
      credit_valid_q <= '0;
    end else begin
      done_valid_q   <= load_done_valid;
      invalidate_q   <= invalidate_go;
      credit_valid_q <= {credit_valid[1], credit_valid[1], credit_valid[0], credit_valid[0]};
    end
  end

  always_ff @(posedge clk) begin
    done_slot_q   <= load_done_slot;
    credit_slot_q <= {credit_fslot[1], credit_vslot[1], credit_fslot[0], credit_vslot[0]};
  end

  // Write the new tags
  always_ff @(posedge gclk) begin
    for (int s = 0; s < DIR_ENTRIES; s++) begin
      if (alloc_vector[s]) begin
        tag_q[s] <= alloc_tag[s];
      end
    end
  end

  // Track valid and resident slots
  // An allocation clears the resident bit at the edge that ends the cycle of
  // rel_valid, which keeps the commit off this path. The release unit must
  // therefore check the residency of a draw no earlier than the cycle after
  // the draw arrives.
  logic [DIR_ENTRIES-1:0] done_vector;

  assign done_vector = decode(done_valid_q, done_slot_q);

  always_ff @(posedge gclk) begin
    if (rst || invalidate_q) begin
      valid_q    <= '0;
      resident_q <= '0;
    end else begin
      valid_q    <= valid_q | alloc_vector;
      resident_q <= (resident_q | done_vector) & ~alloc_vector;
    end
  end

  assign resident = resident_q;

  // Update the reference counts
  // Lookups and credits both reach the counts one cycle late, so that a
  // credit meets the lookups of its own cycle in one sum.
  logic [3:0][DIR_ENTRIES-1:0]         ref_decode;
  logic [3:0][DIR_ENTRIES-1:0]         credit_decode;
  logic [DIR_ENTRIES-1:0]              ref_vector;
  logic [DIR_ENTRIES-1:0][2:0]         uses;
  logic [DIR_ENTRIES-1:0][2:0]         drops;
  logic [DIR_ENTRIES-1:0][3:0]         change;
  logic [DIR_ENTRIES-1:0]              short;
  logic [DIR_ENTRIES-1:0][COUNT_W-1:0] count_next;
  logic                                out_of_range;

  always_comb begin
    ref_vector   = '0;
    out_of_range = 1'b0;
    for (int p = 0; p < 4; p++) begin
      ref_decode[p]    = decode(rel_valid && rel_mask[p/2],
                                p[0] ? rel_draw[p/2].fslot : rel_draw[p/2].vslot);
      credit_decode[p] = decode(credit_valid_q[p], credit_slot_q[p]);
      ref_vector       = ref_vector | ref_decode[p];
      out_of_range     = out_of_range
                         || (credit_valid_q[p] && credit_slot_q[p] >= SLOT_W'(DIR_ENTRIES));
    end
  end

  // Drop the surplus of a credit beyond the count
  // A short credit can only meet a count below four, and then the new count
  // is just the number of uses.
  always_comb begin
    for (int s = 0; s < DIR_ENTRIES; s++) begin
      uses[s]  = '0;
      drops[s] = '0;
      for (int p = 0; p < 4; p++) begin
        uses[s]  = uses[s] + 3'(ref_decode[p][s]);
        drops[s] = drops[s] + 3'(credit_decode[p][s]);
      end
      change[s]     = 4'(uses[s]) - 4'(drops[s]);
      short[s]      = count_q[s][COUNT_W-1:2] == '0 && 3'(count_q[s][1:0]) < drops[s];
      count_next[s] = short[s] ? COUNT_W'(uses[s])
                               : count_q[s] + {{(COUNT_W-4){change[s][3]}}, change[s]};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      count_q        <= '0;
      unreferenced_q <= '1;
    end else begin
      count_q <= count_next;
      for (int s = 0; s < DIR_ENTRIES; s++) begin
        unreferenced_q[s] <= count_next[s] == '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_error <= 1'b0;
      refs_zero    <= 1'b0;
    end else begin
      credit_error <= out_of_range || |short;
      refs_zero    <= &unreferenced_q && !rel_valid;
    end
  end

  // Select victims
  // The define PPS_FINAL builds the final revision's least-recently-used
  // select. A parameter would need a generate block, whose scope would rename
  // the base revision's registers and so change its frozen netlist.
`ifdef PPS_FINAL
  pps_victim_lru #(
    .DIR_ENTRIES (DIR_ENTRIES)
  ) u_victim (
    .clk               (gclk),
    .rst               (rst),
    .slot_valid        (valid_q),
    .slot_resident     (resident_q),
    .slot_unreferenced (unreferenced_q),
    .clear             (invalidate_q),
    .ref_slots         (ref_vector),
    .alloc_slots       (alloc_vector),
    .lookup_hit        (lookup_hit),
    .cand_take         (cand_take),
    .cand_usable       (cand_usable),
    .cand_slot         (cand_slot),
    .cand_full         (cand_full)
  );
`else
  pps_victim #(
    .DIR_ENTRIES (DIR_ENTRIES)
  ) u_victim (
    .clk               (gclk),
    .rst               (rst),
    .slot_valid        (valid_q),
    .slot_resident     (resident_q),
    .slot_unreferenced (unreferenced_q),
    .clear             (invalidate_q),
    .ref_slots         (ref_vector),
    .alloc_slots       (alloc_vector),
    .lookup_hit        (lookup_hit),
    .cand_take         (cand_take),
    .cand_usable       (cand_usable),
    .cand_slot         (cand_slot),
    .cand_full         (cand_full)
  );
`endif

  // Gate the bulk registers
  // Keep the gate open for 15 cycles after the last input, so that the
  // counts, the masks and the victim's list settle before it closes.
  logic busy;

  assign busy = pair_valid || stage_valid_q || skid_valid_q || |credit_valid
                || load_done_valid || invalidate_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q   <= '0;
      active_q <= 1'b1;
    end else begin
      if (busy) begin
        hold_q <= '1;
      end else if (hold_q != '0) begin
        hold_q <= hold_q - 1'b1;
      end
      active_q <= busy || hold_q != '0 || !cand_full;
    end
  end

  pps_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (active_q || rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

endmodule
