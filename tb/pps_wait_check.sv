// Pair wait check
module pps_wait_check #(
  parameter int WAIT_BOUND = 16
) (
  input logic clk,
  input logic rst_n,
  input logic m_axi_arvalid,
  input logic m_axi_arready,
  input logic m_axi_arid
);
  import pps_bench_pkg::*;

  // A cycle counts as a wait of pair k, the next pair of the running frame, when:
  // - every earlier draw of the frame has been taken, so every earlier pair has committed and the release
  //   queue is empty,
  // - the beat of pair k arrived BEAT_TO_LOOKUP or more cycles before,
  // - pair k has not committed: none of its draws is offered, and the program reads presented since the
  //   last clear match the new programs of the pairs taken, since each new program is read once and in
  //   lookup order,
  // - pair k has a new program, and no draw-list read holds the address channel, and
  // - its new programs are no more than the slots that it does not name and that have been free or
  //   unreferenced for CANDIDATE_LAG cycles or more.
  // The read of a committed pair trails its lookup by LOOKUP_TO_LOAD cycles, which are taken off the count.

  // Time and the address channel, sampled at the rising edge
  longint unsigned cycle = 0;
  longint unsigned now = 0;
  bit              list_request = 0;
  bit              request_held = 0;
  longint unsigned requests = 0;
  int unsigned     clears_seen = 0;

  // Pair under watch, with its counts
  int unsigned     frame = 0;
  int              pair = -1;
  longint          counted = 0;
  bit              seen = 0;
  bit              enough = 0;
  bit              failed = 0;
  int unsigned     news = 0;
  int unsigned     candidates = 0;
  string           pair_name;

  // Waits of the pairs of the last frame watched, and totals over the run
  longint          frame_waits [int];
  int unsigned     seen_pairs = 0;
  int unsigned     enough_pairs = 0;
  int unsigned     over_pairs = 0;
  longint          longest = -1;
  string           longest_name = "";

  // Wait of a pair from its count
  function automatic longint wait_of(longint count);
    return (count > LOOKUP_TO_LOAD) ? count - LOOKUP_TO_LOAD : 0;
  endfunction

  // Close the pair under watch
  function automatic void finish();
    longint waited;
    if (pair < 0) begin
      return;
    end
    if (seen) begin
      waited = wait_of(counted);
      seen_pairs++;
      frame_waits[pair] = waited;
      if (waited > WAIT_BOUND) begin
        over_pairs++;
      end
      if (enough) begin
        enough_pairs++;
        if (waited > longest) begin
          longest = waited;
          longest_name = pair_name;
        end
      end
    end
    pair = -1;
  endfunction

  // Start to watch a pair
  function automatic void watch(int unsigned serial, int unsigned number);
    logic [63:0] entry;
    if (serial != frame) begin
      frame_waits.delete();
    end
    frame = serial;
    pair = int'(number);
    counted = 0;
    seen = 1'b0;
    enough = 1'b0;
    failed = 1'b0;
    entry = draw_entry(u_model.frames[0].draw_base + 40'(2 * number * 8));
    pair_name = $sformatf("pair %0d of frame %0d (draw %04h)", number, serial, entry[15:0]);
  endfunction

  // Wait of a pair of the last frame watched so far, or -1
  function automatic longint pair_wait(int number);
    if (number == pair && seen) begin
      return wait_of(counted);
    end
    if (frame_waits.exists(number)) begin
      return frame_waits[number];
    end
    return -1;
  endfunction

  // Count the new programs of the pair under watch and the candidates that it does not name
  function automatic void count_candidates();
    logic [39:0] fresh [$];
    bit          named [DIR_ENTRIES];
    logic [39:0] draw_base;
    logic [39:0] prog_base;
    int unsigned count;
    foreach (named[slot]) begin
      named[slot] = 1'b0;
    end
    draw_base = u_model.frames[0].draw_base;
    prog_base = u_model.frames[0].prog_base;
    count = u_model.frames[0].count;
    for (int position = 2 * pair; position < 2 * pair + 2 && position < int'(count); position++) begin
      logic [63:0] entry;
      entry = draw_entry(draw_base + 40'(position * 8));
      for (int field = 0; field < 2; field++) begin
        logic [39:0] address;
        address = u_model.program_address(prog_base, (field == 0) ? entry[39:16] : entry[63:40]);
        if (u_model.tag_slot.exists(address) && u_model.slot_filled[u_model.tag_slot[address]] &&
            u_model.slot_tag[u_model.tag_slot[address]] == address) begin
          named[u_model.tag_slot[address]] = 1'b1;
        end else begin
          bit listed;
          listed = 1'b0;
          foreach (fresh[index]) begin
            listed = listed || (fresh[index] == address);
          end
          if (!listed) begin
            fresh.push_back(address);
          end
        end
      end
    end
    news = fresh.size();
    candidates = 0;
    for (int slot = 0; slot < DIR_ENTRIES; slot++) begin
      longint unsigned free_from;
      if (named[slot] || u_model.slot_count[slot] != 0) begin
        continue;
      end
      free_from = u_model.slot_free_cycle[slot];
      if (!u_model.slot_filled[slot] && u_model.clear_bound > free_from) begin
        free_from = u_model.clear_bound;
      end
      if (free_from + CANDIDATE_LAG <= now) begin
        candidates++;
      end
    end
  endfunction

  // Judge one cycle from what the model holds after the rising edge
  function automatic void judge();
    int unsigned serial;
    int unsigned number;
    if (u_model.u_victim_check.clears != clears_seen) begin
      clears_seen = u_model.u_victim_check.clears;
      requests = 0;
    end
    if (!rst_n || u_model.frames.size() == 0 || !u_model.frames[0].active || u_model.frames[0].invalidation ||
        u_model.frames[0].uncertain || u_model.stopped || !u_model.victim_exact || u_model.taken_in_frame % 2 != 0) begin
      finish();
      return;
    end
    serial = u_model.frame_serial;
    number = u_model.taken_in_frame / 2;
    if (serial != frame || int'(number) != pair) begin
      finish();
      watch(serial, number);
    end
    if (!u_model.pair_arrival.exists(number) || u_model.pair_arrival[number] + BEAT_TO_LOOKUP > now) begin
      return;
    end
    if (u_model.pair_offered.exists(number) || requests != u_model.u_victim_check.new_programs) begin
      return;
    end
    count_candidates();
    if (news == 0) begin
      return;
    end
    seen = 1'b1;
    if (list_request || candidates < news) begin
      return;
    end
    enough = 1'b1;
    counted++;
    if (wait_of(counted) > WAIT_BOUND && !failed) begin
      failed = 1'b1;
      fail($sformatf("wait check: %s waits over %0d cycles with %0d candidates that it does not name and %0d new programs",
                     pair_name, WAIT_BOUND, candidates, news));
    end
  endfunction

  // Sample the address channel and count the program reads presented
  always @(posedge clk) begin
    now = cycle;
    list_request = rst_n && m_axi_arvalid && m_axi_arid;
    if (rst_n && m_axi_arvalid && !m_axi_arid && !request_held) begin
      requests++;
    end
    request_held = rst_n && m_axi_arvalid && !m_axi_arready;
    cycle = cycle + 1;
  end

  // Judge away from the rising edge, once the model has taken the ports
  always @(negedge clk) begin
    judge();
  end

  // Report the longest wait
  function automatic void report();
    finish();
    $display("[bench] wait check: %0d pairs with new programs seen at the lookup, %0d with enough candidates, %0d over the bound of %0d cycles, longest wait %0d cycles at %s",
             seen_pairs, enough_pairs, over_pairs, WAIT_BOUND, longest, (longest < 0) ? "none" : longest_name);
  endfunction

endmodule
