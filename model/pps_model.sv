// Gerenuk-PPS reference model
module pps_model (
  input  logic                clk,
  input  logic                cfg_clk,
  input  logic                rst_n,
  input  logic                cfg_rst_n,
  input  logic                m_axi_arvalid,
  input  logic                m_axi_arready,
  input  logic [39:0]         m_axi_araddr,
  input  logic [7:0]          m_axi_arlen,
  input  logic                m_axi_arid,
  input  logic                m_axi_rvalid,
  input  logic                m_axi_rready,
  input  logic                m_axi_rid,
  input  logic [1:0]          m_axi_rresp,
  input  logic                m_axi_rlast,
  input  logic [1:0]          ren_valid,
  input  logic                ren_ready,
  input  logic [31:0]         ren_draw,
  input  logic [13:0]         ren_vslot,
  input  logic [13:0]         ren_fslot,
  input  logic [1:0]          ren_done,
  input  logic [13:0]         ren_done_vslot,
  input  logic [13:0]         ren_done_fslot,
  input  logic [3:0]          fp_req_valid,
  input  logic [3:0]          fp_req_ready,
  input  logic [3:0][6:0]     fp_req_slot,
  input  logic [3:0][4:0]     fp_req_line,
  input  logic [3:0]          fp_rsp_valid,
  input  logic [3:0][127:0]   fp_rsp_data,
  input  logic                s_axil_awvalid,
  input  logic                s_axil_awready,
  input  logic [11:0]         s_axil_awaddr,
  input  logic                s_axil_wvalid,
  input  logic                s_axil_wready,
  input  logic [31:0]         s_axil_wdata,
  input  logic [3:0]          s_axil_wstrb,
  input  logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  input  logic [1:0]          s_axil_bresp,
  input  logic                s_axil_arvalid,
  input  logic                s_axil_arready,
  input  logic [11:0]         s_axil_araddr,
  input  logic                s_axil_rvalid,
  input  logic                s_axil_rready,
  input  logic [31:0]         s_axil_rdata,
  input  logic [1:0]          s_axil_rresp,
  input  logic                irq,
  output logic [127:0]        slot_held
);
  import pps_bench_pkg::*;

  // Cycles allowed for a change to reach a register read or irq
  localparam int SETTLE = 24;

  // Cycles after rst_n falls before the ports must be quiet, and after it rises before they are ready
  localparam int RESET_QUIET = 4;
  localparam int RESET_READY = 8;

  // Cycles after an error beat before a new read is a fault
  localparam int STOP_SLACK = 4;

  // Cycles of port and fill history
  localparam int HISTORY = 64;

  // Ready list entries, which a reset fills with slots 0 to 3
  localparam int READY_LIST = 4;

  // Cycles from a credit at the pins to an unreferenced slot
  localparam int FREE_LAG = 4;

  // Quiet cycles that settle the ready list
  // The final needs eight after a slot is free, at any time before the pair. The base needs more, and
  // only just before the pair, because its tree refills the list out of age order after a take.
  localparam int SETTLE_FINAL = 16;
  localparam int SETTLE_BASE = 40;

  // Base age limit, near which two ages are not compared
  localparam int AGE_LIMIT = 255;
  localparam int AGE_DOUBT = 4;

  typedef struct {
    bit              invalidation;
    logic [39:0]     draw_base;
    int unsigned     count;
    logic [39:0]     prog_base;
    bit              invalidate;
    bit              uncertain;
    bit              active;
    bit              evidence;
    longint unsigned posted;
  } frame_t;

  typedef struct {
    logic [39:0] address;
    int unsigned epoch;
    int unsigned beats;
    bit          error;
  } load_t;

  typedef struct {
    longint unsigned handshake;
    logic [6:0]      slot;
    logic [4:0]      line;
    bit              check;
    int unsigned     hold;
    logic [127:0]    data;
    bit              window;
  } read_t;

  // Time
  longint unsigned cycle = 0;
  longint unsigned cfg_cycle = 0;

  // Resets
  bit              core_reset = 0;
  longint unsigned core_fall = 0;
  longint unsigned core_rise = 0;
  bit              cfg_reset = 0;
  longint unsigned cfg_fall = 0;
  longint unsigned cfg_rise = 0;

  // Frames in order, the head one being released
  frame_t          frames [$];
  int unsigned     frame_serial = 0;
  int unsigned     taken_in_frame = 0;
  int unsigned     scan_beat = 0;
  int unsigned     list_received = 0;
  int unsigned     list_outstanding = 0;
  longint unsigned frame_activated = 0;
  bit              frame_read_seen = 0;
  longint unsigned reads_clear_low = 0;
  longint unsigned reads_clear_high = 0;
  bit              reads_clear_open = 0;
  longint unsigned reads_clear_until = 0;
  int unsigned     loads_in_frame = 0;
  logic [39:0]     last_prog_base = '0;
  bit              last_prog_base_valid = 0;

  // Last completed frame, for the performance counters
  int              perf_state = 0;
  int unsigned     last_count = 0;
  int unsigned     last_loads = 0;
  bit              last_exact = 0;
  int unsigned     last_misses = 0;
  longint unsigned last_completed = 0;

  // Directory view since the last invalidation
  bit              exact = 0;
  bit              frame_exact = 0;
  bit              known [logic [39:0]];
  logic [39:0]     expected_loads [$];
  int unsigned     expected_misses = 0;
  bit              fresh_directory = 0;

  // First programs since a core reset in first-use order, with the slots that they took
  int unsigned     reset_order [logic [39:0]];
  int              reset_slot [DIR_ENTRIES];
  bit              reset_order_open = 0;

  // Victim order since the last clear: the pair that last used each slot, the allocating pair that last
  // filled it, and the cycle from which it holds no reference
  longint          slot_use [128];
  longint unsigned slot_fill [128];
  longint unsigned slot_free_cycle [128];
  bit              slot_filled [128];
  logic [39:0]     slot_tag [128];
  int unsigned     tag_slot [logic [39:0]];
  longint unsigned pairs_used = 0;
  longint unsigned filling_pairs = 0;
  longint unsigned clear_bound = 0;
  bit              clear_bound_open = 0;
  bit              victim_exact = 0;

  // Pairs of the running frame: beat arrival, first offer seen, the quiet time before the beat, the slots
  longint unsigned pair_arrival [int unsigned];
  bit              pair_offered [int unsigned];
  longint unsigned pair_offer [int unsigned];
  longint          pair_quiet [int unsigned];
  logic [6:0]      draw_vslot [int unsigned];
  logic [6:0]      draw_fslot [int unsigned];
  int unsigned     pairs_offered = 0;
  longint unsigned last_offer = 0;

  // Quiet times without a pair in flight, as first and last cycle
  longint unsigned quiet_first [$];
  longint unsigned quiet_end [$];

  // New programs judged, and unreferenced slots judged against them
  int unsigned     victim_judged = 0;
  int unsigned     victim_pairs = 0;

  // Program loads, with the cycle of the last read request of each program
  load_t           loads [$];
  longint unsigned load_request [logic [39:0]];
  int unsigned     resident_epoch [logic [39:0]];
  longint unsigned loads_total = 0;

  // Read errors
  bit              stopped = 0;
  longint unsigned stop_cycle = 0;
  int unsigned     list_ok_at_stop = 0;

  // Slots and references
  int unsigned     slot_count [128];
  logic [39:0]     slot_program [128];
  int unsigned     slot_epoch [128];
  int unsigned     slot_hold [128];
  int unsigned     held_slot_of [logic [39:0]];
  int unsigned     last_slot_of [logic [39:0]];
  int unsigned     uncredited = 0;
  int unsigned     uncredited_peak = 0;
  longint unsigned takes_total = 0;
  longint unsigned credits_total = 0;

  // Renderer port of the last cycle
  logic [1:0]      last_ren_valid = '0;
  logic            last_ren_ready = '0;
  logic [31:0]     last_ren_draw = '0;
  logic [13:0]     last_ren_vslot = '0;
  logic [13:0]     last_ren_fslot = '0;

  // L2 read address of the last cycle
  logic            last_arvalid = '0;
  logic            last_arready = '0;
  logic [39:0]     last_araddr = '0;
  logic [7:0]      last_arlen = '0;
  logic            last_arid = '0;

  // Fetch ports
  read_t           reads [4][$];
  longint unsigned last_win [4];
  longint unsigned win_cycle [HISTORY][4];
  int              win_bank [HISTORY][4];
  longint unsigned fill_cycle [HISTORY];
  int unsigned     fill_banks [HISTORY];
  longint unsigned responses = 0;
  longint unsigned port_responses [4];
  bit              port_requested [4];
  int unsigned     checked_reads = 0;
  int unsigned     latency_max = 0;

  // Measurement window and strict fetch checks, set by the bench
  bit              window_open = 0;
  longint unsigned window_start = 0;
  longint unsigned window_end = 0;
  longint unsigned window_takes = 0;
  longint unsigned window_responses = 0;
  longint unsigned window_fill_beats = 0;
  int unsigned     window_latency_max = 0;
  bit              exact_latency = 0;
  bit              full_rate = 0;

  // Events as the register side should show them
  bit              event_value [3];
  bit              event_known [3];
  longint unsigned event_stamp [3];
  longint unsigned event_last_set [3];
  longint unsigned event_last_clear [3];
  bit              busy_value = 0;
  bit              busy_known = 0;
  longint unsigned busy_stamp = 0;
  longint unsigned stop_stamp = 0;
  longint unsigned core_reset_stamp = 0;

  // Register shadows
  logic [2:0]      irq_enable = '0;
  longint unsigned irq_enable_stamp = 0;
  logic [39:0]     draw_base_register = '0;
  logic [19:0]     draw_count_register = '0;
  logic [39:0]     prog_base_register = '0;

  // Configuration port transfers
  bit              write_address_seen = 0;
  bit              write_data_seen = 0;
  logic [11:0]     write_address = '0;
  logic [31:0]     write_data = '0;
  logic [3:0]      write_strobe = '0;
  bit              read_address_seen = 0;
  logic [11:0]     read_address = '0;
  longint unsigned read_cycle = 0;
  int unsigned     read_frame_serial = 0;
  int unsigned     read_taken = 0;
  int unsigned     read_loads = 0;
  longint unsigned read_responses = 0;
  int unsigned     read_wait = 0;
  int unsigned     write_wait = 0;
  int unsigned     reads_checked = 0;

  // Print every transfer when asked
  bit              trace = 0;

  // Summary counters
  int unsigned     frames_completed = 0;
  int unsigned     credit_errors_expected = 0;

  // All frames and invalidations done
  function automatic bit idle();
    return frames.size() == 0;
  endfunction

  // Draws of the head frame taken so far
  function automatic int unsigned head_taken();
    return taken_in_frame;
  endfunction

  // Fetch-port reads still due
  function automatic int unsigned reads_outstanding();
    int unsigned total;
    total = 0;
    for (int port = 0; port < 4; port++) begin
      total += reads[port].size();
    end
    return total;
  endfunction

  // Program address of a handle under a base
  function automatic logic [39:0] program_address(logic [39:0] base, logic [23:0] handle);
    return base + {7'd0, handle, 9'd0};
  endfunction

  // Slot that last carried a program, or -1
  function automatic int slot_of(logic [39:0] address);
    if (last_slot_of.exists(address)) begin
      return int'(last_slot_of[address]);
    end
    return -1;
  endfunction

  // Draws of the head frame that a stopped block can still release
  function automatic int unsigned release_limit();
    int unsigned limit;
    if (frames.size() == 0) begin
      return 0;
    end
    limit = 0;
    while (limit < frames[0].count) begin
      logic [63:0] entry;
      entry = draw_entry(frames[0].draw_base + 40'(limit * 8));
      if (limit / 2 >= list_ok_at_stop) begin
        break;
      end
      if (!resident_epoch.exists(program_address(frames[0].prog_base, entry[39:16]))) begin
        break;
      end
      if (!resident_epoch.exists(program_address(frames[0].prog_base, entry[63:40]))) begin
        break;
      end
      limit++;
    end
    return limit;
  endfunction

  // Forget a frame whose START a reset may have lost, once the bench sees the core idle
  function automatic void resolve_uncertain();
    while (frames.size() != 0 && frames[0].uncertain) begin
      $display("[model] %0.3f ns: START lost by the reset, frame dropped", $realtime);
      frames.pop_front();
    end
    start_next();
  endfunction

  // Open the measurement window
  function automatic void open_window();
    window_open        = 1'b1;
    window_start       = cycle;
    window_takes       = 0;
    window_responses   = 0;
    window_fill_beats  = 0;
    window_latency_max = 0;
  endfunction

  // Close the measurement window
  function automatic void close_window();
    window_open = 1'b0;
    window_end  = cycle;
  endfunction

  // Expect an event bit to set
  function automatic void set_event(int index);
    if (cycle - event_last_clear[index] <= SETTLE) begin
      event_known[index] = 1'b0;
    end else begin
      event_known[index] = 1'b1;
    end
    event_value[index]    = 1'b1;
    event_stamp[index]    = cycle;
    event_last_set[index] = cycle;
  endfunction

  // Expect an event bit to clear
  function automatic void clear_event(int index);
    if (cycle - event_last_set[index] <= SETTLE) begin
      event_known[index] = 1'b0;
    end else begin
      event_known[index] = 1'b1;
    end
    event_value[index]      = 1'b0;
    event_stamp[index]      = cycle;
    event_last_clear[index] = cycle;
  endfunction

  // Mark an event bit as not predictable
  function automatic void unknown_event(int index);
    event_known[index] = 1'b0;
    event_stamp[index] = cycle;
  endfunction

  // Empty the directory view
  function automatic void invalidate_directory();
    known.delete();
    resident_epoch.delete();
    expected_loads.delete();
    exact = 1'b1;
    fresh_directory = 1'b1;
    clear_victim_order();
  endfunction

  // Clear the victim order
  function automatic void clear_victim_order();
    for (int slot = 0; slot < 128; slot++) begin
      slot_use[slot] = -1;
      slot_fill[slot] = 0;
      slot_filled[slot] = 1'b0;
      slot_free_cycle[slot] = 0;
    end
    tag_slot.delete();
    pairs_used = 0;
    filling_pairs = 0;
    clear_bound_open = 1'b1;
    victim_exact = 1'b1;
    u_victim_check.clear(slot_count);
  endfunction

  // Order two slots where certain
  function automatic bit victim_older(int unsigned a, int unsigned b);
    longint unsigned age_a;
    longint unsigned age_b;
    if (LRU_VICTIM) begin
      return slot_use[a] < slot_use[b] || (slot_use[a] == slot_use[b] && a < b);
    end

    // Free slots rank oldest
    if (!slot_filled[a] || !slot_filled[b]) begin
      return !slot_filled[a] && (slot_filled[b] || a < b);
    end

    // Skip pairs of ages that may both have reached the limit
    age_a = filling_pairs - slot_fill[a];
    age_b = filling_pairs - slot_fill[b];
    if (age_a >= AGE_LIMIT - AGE_DOUBT && age_b >= AGE_LIMIT - AGE_DOUBT) begin
      return 1'b0;
    end
    return age_a > age_b || (age_a == age_b && a < b);
  endfunction

  // Rank a slot in victim order
  function automatic int unsigned victim_rank(int unsigned slot);
    int unsigned rank;
    rank = 0;
    for (int other = 0; other < DIR_ENTRIES; other++) begin
      if (other != slot && victim_older(other, slot)) begin
        rank++;
      end
    end
    return rank;
  endfunction

  // Check that the list has settled
  function automatic bit victim_settled(int unsigned pair, longint unsigned free_from);
    longint unsigned arrival;
    arrival = pair_arrival[pair];
    if (!LRU_VICTIM) begin
      longint unsigned start;
      if (pair_quiet[pair] < 0) begin
        return 1'b0;
      end
      start = (longint'(free_from) > pair_quiet[pair]) ? free_from : longint'(pair_quiet[pair]);
      return arrival >= start + SETTLE_BASE;
    end
    for (int index = quiet_end.size() - 1; index >= 0; index--) begin
      longint unsigned start;
      if (quiet_end[index] > arrival) begin
        continue;
      end
      if (quiet_end[index] < free_from + SETTLE_FINAL) begin
        break;
      end
      start = (free_from > quiet_first[index]) ? free_from : quiet_first[index];
      if (quiet_end[index] >= start + SETTLE_FINAL) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Judge a new program's slot
  function automatic void judge_victim(int unsigned pair, logic [6:0] taken, bit used [int unsigned]);
    string order;
    order = "allocated";
    if (LRU_VICTIM) begin
      order = "used";
    end
    for (int slot = 0; slot < DIR_ENTRIES; slot++) begin
      longint unsigned free_from;
      if (used.exists(slot) || slot_count[slot] != 0) begin
        continue;
      end
      free_from = slot_filled[slot] ? slot_free_cycle[slot] + FREE_LAG : clear_bound;
      if (free_from > pair_arrival[pair] || !victim_settled(pair, free_from)) begin
        continue;
      end
      victim_judged++;
      if (victim_older(slot, taken)) begin
        fail($sformatf("pair %0d of the frame took slot %0d for a new program before slot %0d, %s earlier, free from %0d",
                       pair, taken, slot, order, free_from));
      end
    end
  endfunction

  // Follow the lookups of a pair
  function automatic void follow_pair(int unsigned pair);
    logic [39:0] address [4];
    logic [6:0]  slot [4];
    int          positions;
    int          news [$];
    bit          used [int unsigned];
    bit          taken [int unsigned];

    // List the handle positions in lookup order
    positions = 0;
    for (int draw = 0; draw < 2; draw++) begin
      int unsigned position;
      logic [63:0] entry;
      position = 2 * pair + draw;
      if (position >= frames[0].count || !draw_vslot.exists(position)) begin
        break;
      end
      entry = draw_entry(frames[0].draw_base + 40'(position * 8));
      address[positions] = program_address(frames[0].prog_base, entry[39:16]);
      slot[positions] = draw_vslot[position];
      address[positions + 1] = program_address(frames[0].prog_base, entry[63:40]);
      slot[positions + 1] = draw_fslot[position];
      positions += 2;
    end

    // Find the new programs
    for (int index = 0; index < positions; index++) begin
      int unsigned own;
      own = slot[index];
      used[own] = 1'b1;
      if (own >= DIR_ENTRIES || taken.exists(own) || (slot_filled[own] && slot_tag[own] == address[index])) begin
        continue;
      end
      taken[own] = 1'b1;
      news.push_back(index);
      if (tag_slot.exists(address[index]) && slot_filled[tag_slot[address[index]]] &&
          slot_tag[tag_slot[address[index]]] == address[index]) begin
        fail($sformatf("program %010h loaded into slot %0d while slot %0d still holds it", address[index], own,
                       tag_slot[address[index]]));
      end
    end

    // Judge with the order as it stood before the pair
    if (victim_exact && !stopped && pair_arrival.exists(pair)) begin
      foreach (news[index]) begin
        victim_pairs++;
        judge_victim(pair, slot[news[index]], used);
      end
    end
    check_victims(pair, positions, address, slot, news);

    // Record the uses and the allocations
    pairs_used++;
    if (news.size() != 0) begin
      filling_pairs++;
    end
    foreach (used[own]) begin
      if (own < DIR_ENTRIES) begin
        slot_use[own] = longint'(pairs_used);
      end
    end
    foreach (news[index]) begin
      int unsigned own;
      own = slot[news[index]];
      slot_tag[own] = address[news[index]];
      slot_filled[own] = 1'b1;
      slot_fill[own] = filling_pairs;
      tag_slot[address[news[index]]] = own;
    end
  endfunction

  // Hand a pair to the victim order check
  function automatic void check_victims(int unsigned pair, int positions, logic [39:0] address [4],
                                        logic [6:0] slot [4], int news [$]);
    int          slots [4];
    bit          fresh [4];
    longint      load;
    logic [63:0] entry;
    for (int index = 0; index < 4; index++) begin
      slots[index] = int'(slot[index]);
      fresh[index] = 1'b0;
    end
    load = -1;
    foreach (news[index]) begin
      fresh[news[index]] = 1'b1;
      if (load_request.exists(address[news[index]]) &&
          (load < 0 || longint'(load_request[address[news[index]]]) < load)) begin
        load = longint'(load_request[address[news[index]]]);
      end
    end
    entry = draw_entry(frames[0].draw_base + 40'(2 * pair * 8));
    u_victim_check.follow($sformatf("pair %0d of frame %0d (draw %04h)", pair, frame_serial, entry[15:0]),
                          positions, slots, fresh, pair_arrival.exists(pair) ? longint'(pair_arrival[pair]) : -1,
                          longint'(pair_offer.exists(pair) ? pair_offer[pair] : cycle), load, !stopped,
                          victim_exact && !stopped);
  endfunction

  // Note a pair's beat and quiet time
  function automatic void note_pair_arrival(int unsigned pair);
    pair_arrival[pair] = cycle;
    pair_quiet[pair] = -1;
    if (pairs_offered == pair && cycle > last_offer) begin
      pair_quiet[pair] = longint'(last_offer);
      if (cycle >= last_offer + SETTLE_FINAL) begin
        quiet_first.push_back(last_offer);
        quiet_end.push_back(cycle);
        if (quiet_end.size() > 64) begin
          void'(quiet_first.pop_front());
          void'(quiet_end.pop_front());
        end
      end
    end
  endfunction

  // Start the head frame or invalidation
  function automatic void activate_head();
    frame_t frame;
    frame = frames[0];
    frames[0].active = 1'b1;
    frame_serial++;
    taken_in_frame = 0;
    scan_beat = 0;
    list_received = 0;
    list_outstanding = 0;
    list_ok_at_stop = 0;
    loads_in_frame = 0;
    frame_activated = cycle;
    frame_read_seen = 1'b0;
    pair_arrival.delete();
    pair_offered.delete();
    pair_offer.delete();
    pair_quiet.delete();
    draw_vslot.delete();
    draw_fslot.delete();
    pairs_offered = 0;
    if (frame.invalidation) begin
      invalidate_directory();
      reset_order_open = 1'b0;
      return;
    end

    // Clear PERF_READS somewhere between now and the first draw-list read
    reads_clear_low = responses;
    reads_clear_high = responses;
    reads_clear_open = 1'b1;
    reads_clear_until = cycle + (frame.count == 0 ? SETTLE : 64'hFFFF_FFFF);

    // Invalidate on request or on a new PROG_BASE
    if (frame.invalidate || (last_prog_base_valid && frame.prog_base != last_prog_base)) begin
      invalidate_directory();
      reset_order_open = 1'b0;
    end
    last_prog_base = frame.prog_base;
    last_prog_base_valid = 1'b1;
    perf_state = 2;

    // Predict loads while every program since the invalidation fits the directory
    expected_loads.delete();
    expected_misses = 0;
    frame_exact = exact;
    for (int unsigned index = 0; index < frame.count && exact; index++) begin
      logic [63:0] entry;
      entry = draw_entry(frame.draw_base + 40'(index * 8));
      for (int position = 0; position < 2; position++) begin
        logic [39:0] address;
        address = program_address(frame.prog_base, position == 0 ? entry[39:16] : entry[63:40]);
        if (exact && !known.exists(address)) begin
          if (known.num() < DIR_ENTRIES) begin
            if (reset_order_open) begin
              reset_order[address] = known.num();
            end
            known[address] = 1'b1;
            expected_loads.push_back(address);
            expected_misses++;
          end else begin
            exact = 1'b0;
            frame_exact = 1'b0;
          end
        end
      end
    end
  endfunction

  // Finish the head frame
  function automatic void complete_head();
    if (trace) begin
      $display("[trace] %0d frame of %0d draws done", cycle, frames[0].count);
    end
    set_event(EVENT_DONE);
    frames_completed++;
    last_count = frames[0].count;
    last_loads = loads_in_frame;
    last_exact = frame_exact;
    last_misses = expected_misses;
    last_completed = cycle;
    perf_state = 1;
    fresh_directory = 1'b0;
    if (frame_exact && expected_loads.size() != 0) begin
      fail($sformatf("frame completed with %0d predicted program loads never issued", expected_loads.size()));
    end
    frames.pop_front();
  endfunction

  // Start the frames that can start, finishing empty ones at once
  function automatic void start_next();
    while (frames.size() != 0 && !frames[0].uncertain && !frames[0].active) begin
      activate_head();
      if (frames[0].invalidation || frames[0].count != 0) begin
        break;
      end
      complete_head();
    end
  endfunction

  // Finish an invalidation once every reference is back
  function automatic void finish_invalidation();
    if (frames.size() != 0 && frames[0].active && frames[0].invalidation && uncredited == 0) begin
      frames.pop_front();
      start_next();
    end
  endfunction

  // Accept evidence that an uncertain head frame was taken
  function automatic void confirm_head();
    if (frames.size() != 0 && frames[0].uncertain) begin
      $display("[model] %0.3f ns: START survived the reset, frame runs", $realtime);
      frames[0].uncertain = 1'b0;
      frames[0].active = 1'b0;
      start_next();
    end
  endfunction

  // Post a START or INVALIDATE command
  function automatic void post_command(bit start, bit invalidate);
    frame_t frame;

    // Merge a START into one that waits behind a running frame, with the later values
    if (start && frames.size() >= 2 && frames[0].active && !frames[$].active && !frames[$].uncertain &&
        !frames[$].invalidation) begin
      frames[$].draw_base = draw_base_register;
      frames[$].count = draw_count_register;
      frames[$].prog_base = prog_base_register;
      frames[$].invalidate = frames[$].invalidate | invalidate;
      return;
    end
    frame.invalidation = !start;
    frame.draw_base = draw_base_register;
    frame.count = draw_count_register;
    frame.prog_base = prog_base_register;
    frame.invalidate = invalidate;
    frame.uncertain = 1'b0;
    frame.active = 1'b0;
    frame.evidence = 1'b0;
    frame.posted = cycle;
    frames.push_back(frame);
    start_next();
  endfunction

  // Check a draw on offer against the draw list
  function automatic void check_offer(int lane, logic [15:0] draw, logic [6:0] vslot, logic [6:0] fslot,
                                      bit take);
    logic [63:0] entry;
    logic [39:0] vertex;
    logic [39:0] fragment;
    int unsigned position;
    confirm_head();
    if (frames.size() == 0 || !frames[0].active || frames[0].invalidation) begin
      fail($sformatf("draw %04h offered with no frame running", draw));
      return;
    end
    position = taken_in_frame + ((take || lane == 0) ? 0 : 1);
    if (position >= frames[0].count) begin
      fail($sformatf("draw %04h offered beyond DRAW_COUNT %0d", draw, frames[0].count));
      return;
    end
    entry = draw_entry(frames[0].draw_base + 40'(position * 8));

    // Report skipped draws once, at the take, and follow the design from there
    if (draw != entry[15:0]) begin
      int found;
      logic [63:0] skipped;
      found = locate(position, draw);
      if (take) begin
        if (found < 0) begin
          fail($sformatf("draw %0d of the frame: lane %0d carries %04h, list has %04h", position, lane, draw,
                         entry[15:0]));
        end else begin
          skipped = draw_entry(frames[0].draw_base + 40'((found - 1) * 8));
          fail($sformatf("draws %0d to %0d of the frame (indices %04h to %04h) never offered", position,
                         found - 1, entry[15:0], skipped[15:0]));
          taken_in_frame = found;
          position = found;
        end
      end
      if (found >= 0) begin
        position = found;
        entry = draw_entry(frames[0].draw_base + 40'(position * 8));
      end
    end
    vertex = program_address(frames[0].prog_base, entry[39:16]);
    fragment = program_address(frames[0].prog_base, entry[63:40]);
    if (vslot >= DIR_ENTRIES || fslot >= DIR_ENTRIES) begin
      fail($sformatf("draw %04h carries slots %0d/%0d beyond the directory", draw, vslot, fslot));
    end
    if ((entry[39:16] == entry[63:40]) != (vslot == fslot)) begin
      fail($sformatf("draw %04h: handles %06h/%06h but slots %0d/%0d", draw, entry[39:16], entry[63:40],
                     vslot, fslot));
    end
    if (!resident_epoch.exists(vertex) || !resident_epoch.exists(fragment)) begin
      fail($sformatf("draw %04h offered before its programs %010h/%010h were loaded", draw, vertex, fragment));
    end
    if (stopped && position / 2 >= list_ok_at_stop) begin
      fail($sformatf("draw %04h offered although its draw-list beat was dropped", draw));
    end
    if (fresh_directory && take && taken_in_frame == 0 && uncredited != 0) begin
      fail($sformatf("first draw after an invalidation taken while %0d draws hold references", uncredited));
    end
    if (trace) begin
      $display("[trace] %0d %s lane %0d draw %04h slots %0d/%0d expected position %0d", cycle,
               take ? "take" : "offer", lane, draw, vslot, fslot, position);
    end
    if (!pair_offered.exists(position / 2)) begin
      pair_offered[position / 2] = 1'b1;
      pair_offer[position / 2] = cycle;
      pairs_offered = position / 2 + 1;
      last_offer = cycle;
    end
    if (take) begin
      take_slot(vslot, vertex, draw);
      take_slot(fslot, fragment, draw);
      draw_vslot[position] = vslot;
      draw_fslot[position] = fslot;
      if (position % 2 == 1 || position + 1 == frames[0].count) begin
        follow_pair(position / 2);
      end
      uncredited++;
      takes_total++;
      if (uncredited > uncredited_peak) begin
        uncredited_peak = uncredited;
      end
      if (uncredited > UNCREDITED_MAX) begin
        fail($sformatf("%0d draws taken and not credited", uncredited));
      end
      if (window_open) begin
        window_takes++;
      end
      taken_in_frame++;
      if (taken_in_frame == frames[0].count) begin
        complete_head();
        start_next();
      end
    end
  endfunction

  // Position of a draw index further on in the head frame, or -1
  function automatic int locate(int unsigned position, logic [15:0] draw);
    for (int unsigned index = position; index < frames[0].count && index < position + 600; index++) begin
      if (draw_entry(frames[0].draw_base + 40'(index * 8)) [15:0] == draw) begin
        return int'(index);
      end
    end
    return -1;
  endfunction

  // Pin a slot for a taken draw
  function automatic void take_slot(logic [6:0] slot, logic [39:0] address, logic [15:0] draw);
    if (slot >= DIR_ENTRIES) begin
      return;
    end
    if (slot_count[slot] != 0 && slot_program[slot] != address) begin
      fail($sformatf("draw %04h puts program %010h in slot %0d, which still holds %010h for %0d references",
                     draw, address, slot, slot_program[slot], slot_count[slot]));
    end
    if (held_slot_of.exists(address) && held_slot_of[address] != slot) begin
      fail($sformatf("draw %04h puts program %010h in slot %0d while slot %0d holds it", draw, address, slot,
                     held_slot_of[address]));
    end

    // Check a new program's slot against the free slots below it
    if (reset_order_open && reset_order.exists(address) && reset_slot[reset_order[address]] < 0) begin
      check_free_order(reset_order[address], slot, draw);
    end
    if (slot_count[slot] == 0) begin
      slot_hold[slot]++;
      slot_program[slot] = address;
      slot_epoch[slot] = resident_epoch.exists(address) ? resident_epoch[address] : 0;
      held_slot_of[address] = slot;
    end
    last_slot_of[address] = slot;
    slot_count[slot]++;
  endfunction

  // Take free slots lowest first after a reset
  function automatic void check_free_order(int unsigned order, logic [6:0] slot, logic [15:0] draw);
    int below;
    below = int'(slot);
    for (int unsigned earlier = 0; earlier < order; earlier++) begin
      if (reset_slot[earlier] < int'(slot)) begin
        below--;
      end
    end
    reset_slot[order] = int'(slot);
    if (order < READY_LIST && slot != order) begin
      fail($sformatf("draw %04h puts new program %0d after the reset in slot %0d, not in slot %0d from the ready list",
                     draw, order, slot, order));
    end else if (below > FREE_PASSED_MAX) begin
      fail($sformatf("draw %04h puts new program %0d after the reset in slot %0d with %0d lower slots never used",
                     draw, order, slot, below));
    end
  endfunction

  // Apply the credits of one cycle
  function automatic void apply_credits(logic [1:0] done, logic [13:0] vslots, logic [13:0] fslots);
    int unsigned positions [int unsigned];
    int unsigned lanes;
    bit quiet;
    lanes = 0;
    if (trace) begin
      $display("[trace] %0d credit %b %04h %04h", cycle, done, vslots, fslots);
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (done[lane]) begin
        int unsigned vslot;
        int unsigned fslot;
        vslot = vslots[7*lane +: 7];
        fslot = fslots[7*lane +: 7];
        positions[vslot] = positions.exists(vslot) ? positions[vslot] + 1 : 1;
        positions[fslot] = positions.exists(fslot) ? positions[fslot] + 1 : 1;
        lanes++;
      end
    end
    quiet = (frames.size() == 0) && !stopped;
    foreach (positions[slot]) begin
      if (slot >= DIR_ENTRIES) begin
        set_event(EVENT_CREDIT_ERROR);
        credit_errors_expected++;
      end else if (positions[slot] > slot_count[slot]) begin
        victim_exact = 1'b0;
        if (quiet) begin
          set_event(EVENT_CREDIT_ERROR);
          credit_errors_expected++;
        end else begin
          unknown_event(EVENT_CREDIT_ERROR);
        end
        release_slot(slot, slot_count[slot]);
      end else begin
        release_slot(slot, positions[slot]);
        u_victim_check.credit(cycle, slot, positions[slot]);
      end
    end
    uncredited = (uncredited > lanes) ? uncredited - lanes : 0;
    credits_total += lanes;
  endfunction

  // Drop references of a slot
  function automatic void release_slot(int unsigned slot, int unsigned count);
    slot_count[slot] -= count;
    if (slot_count[slot] == 0 && count != 0) begin
      slot_free_cycle[slot] = cycle;
      if (held_slot_of.exists(slot_program[slot])) begin
        held_slot_of.delete(slot_program[slot]);
      end
    end
  endfunction

  // Check a read address handshake
  function automatic void read_request(logic [39:0] address, logic [7:0] length, logic id);
    if (trace) begin
      $display("[trace] %0d AR id %0d addr %010h len %0d", cycle, id, address, length);
    end
    if (id) begin
      int unsigned total;
      int unsigned beats;
      if (frames.size() != 0 && frames[0].uncertain && address == frames[0].draw_base) begin
        confirm_head();
      end
      if (frames.size() == 0 || !frames[0].active || frames[0].invalidation) begin
        fail($sformatf("draw-list read at %010h with no frame running", address));
        return;
      end
      frames[0].evidence = 1'b1;
      total = (frames[0].count + 1) / 2;
      beats = int'(length) + 1;
      if (scan_beat >= total) begin
        fail($sformatf("draw-list read at %010h beyond the frame's %0d beats", address, total));
      end else begin
        int unsigned due;
        due = (total - scan_beat > LIST_BURST_BEATS) ? LIST_BURST_BEATS : total - scan_beat;
        if (address != frames[0].draw_base + 40'(scan_beat * 16) || beats != due) begin
          fail($sformatf("draw-list read at %010h len %0d, expected %010h len %0d", address, length,
                         frames[0].draw_base + 40'(scan_beat * 16), due - 1));
        end
      end
      if (clear_bound_open) begin
        clear_bound = cycle;
        clear_bound_open = 1'b0;
      end
      if (!frame_read_seen) begin
        frame_read_seen = 1'b1;
        reads_clear_high = responses;
        reads_clear_open = 1'b0;
      end
      scan_beat += beats;
      list_outstanding += beats;
      if (list_outstanding > LIST_BEATS_MAX) begin
        fail($sformatf("%0d draw-list beats outstanding", list_outstanding));
      end
    end else begin
      logic [39:0] base;
      if (length != 8'd31) begin
        fail($sformatf("program load at %010h with ARLEN %0d", address, length));
      end
      if (loads.size() >= LOADS_MAX) begin
        fail($sformatf("program load at %010h with %0d loads outstanding", address, loads.size()));
      end
      if (frames.size() == 0 || !frames[0].active || frames[0].invalidation) begin
        fail($sformatf("program load at %010h with no frame running", address));
      end else begin
        base = frames[0].prog_base;
        if (address[8:0] != 9'd0 || address - base >= 40'h2_0000_0000) begin
          fail($sformatf("program load at %010h is not PROG_BASE + handle * 512", address));
        end
        if (frame_exact) begin
          if (expected_loads.size() == 0) begin
            fail($sformatf("program load at %010h not needed by the frame", address));
          end else if (expected_loads[0] != address) begin
            fail($sformatf("program load at %010h, first use order wants %010h", address, expected_loads[0]));
            void'(expected_loads.pop_front());
          end else begin
            void'(expected_loads.pop_front());
          end
        end else if (!program_used(address)) begin
          fail($sformatf("program load at %010h not used by the coming draws", address));
        end
      end
      loads.push_back('{address: address, epoch: program_epoch, beats: 0, error: 1'b0});
      load_request[address] = cycle;
      loads_in_frame++;
      loads_total++;
    end
  endfunction

  // A program used by the next draws of the head frame
  function automatic bit program_used(logic [39:0] address);
    int unsigned last;
    last = taken_in_frame + 640;
    if (last > frames[0].count) begin
      last = frames[0].count;
    end
    for (int unsigned index = taken_in_frame; index < last; index++) begin
      logic [63:0] entry;
      entry = draw_entry(frames[0].draw_base + 40'(index * 8));
      if (program_address(frames[0].prog_base, entry[39:16]) == address ||
          program_address(frames[0].prog_base, entry[63:40]) == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Take a read beat
  function automatic void read_beat(logic id, logic [1:0] response, logic last);
    bit error;
    if (trace) begin
      $display("[trace] %0d R id %0d resp %0d last %0d", cycle, id, response, last);
    end
    error = (response != 2'd0);
    if (id) begin
      if (list_outstanding == 0) begin
        fail("draw-list beat with no read outstanding");
        return;
      end
      list_outstanding--;
      if (!stopped && !error) begin
        list_ok_at_stop = list_received + 1;
        note_pair_arrival(list_received);
      end
      list_received++;
    end else begin
      if (loads.size() == 0) begin
        fail("program beat with no load outstanding");
        return;
      end
      mark_fill(fill_bank_set(loads[0].beats));
      loads[0].beats++;
      if (error) begin
        loads[0].error = 1'b1;
      end
      if (loads[0].beats == PROGRAM_BEATS) begin
        if (!loads[0].error && !stopped) begin
          resident_epoch[loads[0].address] = loads[0].epoch;
        end
        void'(loads.pop_front());
      end
    end
    if (error && !stopped) begin
      stopped = 1'b1;
      victim_exact = 1'b0;
      stop_cycle = cycle;
      stop_stamp = cycle;
      set_event(EVENT_READ_ERROR);
      $display("[model] %0.3f ns: read error on ID %0d, block stops", $realtime, id);
    end
  endfunction

  // Banks that a program beat can write, whatever slot the program has
  function automatic int unsigned fill_bank_set(int unsigned beat);
    int unsigned banks;
    banks = 0;
    for (int slot = 0; slot < DIR_ENTRIES; slot++) begin
      banks |= 1 << ((slot * PROGRAM_BEATS + int'(beat)) % BANKS);
    end
    return banks;
  endfunction

  // Record banks that a program write may take
  function automatic void mark_fill(int unsigned banks);
    int unsigned index;
    index = int'(cycle % HISTORY);
    if (fill_cycle[index] != cycle) begin
      fill_cycle[index] = cycle;
      fill_banks[index] = 0;
    end
    fill_banks[index] |= banks;
    if (window_open) begin
      window_fill_beats++;
    end
  endfunction

  // A program write could have taken a bank in a cycle
  function automatic bit fill_blocked(longint unsigned at, int bank);
    for (longint unsigned back = 1; back <= 6; back++) begin
      int unsigned index;
      if (at < back) begin
        break;
      end
      index = int'((at - back) % HISTORY);
      if (fill_cycle[index] == at - back && fill_banks[index][bank]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Bank of a line
  function automatic int bank_of(logic [6:0] slot, logic [4:0] line);
    return int'((int'(slot) * 32 + int'(line)) % BANKS);
  endfunction

  // Check one response
  function automatic void fetch_response(int port, logic [127:0] data);
    read_t read;
    longint unsigned head;
    longint unsigned win;
    int bank;
    if (reads[port].size() == 0) begin
      fail($sformatf("port %0d: rsp_valid with no request outstanding", port));
      return;
    end
    read = reads[port].pop_front();
    if (trace) begin
      $display("[trace] %0d rsp port %0d slot %0d line %0d from %0d", cycle, port, read.slot, read.line,
               read.handshake);
    end
    responses++;
    port_responses[port]++;
    bank = bank_of(read.slot, read.line);
    if (cycle - read.handshake > latency_max) begin
      latency_max = int'(cycle - read.handshake);
    end
    if (window_open) begin
      window_responses++;
    end
    if (window_open && read.window) begin
      if (cycle - read.handshake > window_latency_max) begin
        window_latency_max = int'(cycle - read.handshake);
      end
    end
    if (exact_latency && cycle - read.handshake != FETCH_LATENCY) begin
      fail($sformatf("port %0d: read of slot %0d line %0d took %0d cycles without conflict", port, read.slot,
                     read.line, cycle - read.handshake));
    end

    // Infer when the read won its bank, and that every cycle it waited had a rival
    win = cycle - (FETCH_LATENCY - 1);
    head = read.handshake + 1;
    if (last_win[port] + 1 > head) begin
      head = last_win[port] + 1;
    end
    if (win < head) begin
      fail($sformatf("port %0d: response %0d cycles after the handshake, before the pipeline allows", port,
                     cycle - read.handshake));
    end else begin
      if (win - head > HEAD_WAIT_MAX) begin
        fail($sformatf("port %0d: read of bank %0d waited %0d cycles at the queue head", port, bank,
                       win - head));
      end
      for (longint unsigned at = head; at < win; at++) begin
        bit rival;
        rival = fill_blocked(at, bank);
        for (int other = 0; other < 4; other++) begin
          if (other != port && win_cycle[at % HISTORY][other] == at && win_bank[at % HISTORY][other] == bank) begin
            rival = 1'b1;
          end
        end
        if (!rival) begin
          fail($sformatf("port %0d: read of bank %0d waited in cycle %0d with no other port or fill on it",
                         port, bank, at));
          break;
        end
      end
    end
    win_cycle[win % HISTORY][port] = win;
    win_bank[win % HISTORY][port] = bank;
    last_win[port] = win;

    // Compare the data of a slot held since the request
    if (read.check && slot_count[read.slot] != 0 && slot_hold[read.slot] == read.hold) begin
      checked_reads++;
      if (data !== read.data) begin
        fail($sformatf("port %0d: slot %0d line %0d (program %010h) read %032h, expected %032h", port,
                       read.slot, read.line, slot_program[read.slot], data, read.data));
      end
    end
  endfunction

  // Record one request
  function automatic void fetch_request(int port, logic [6:0] slot, logic [4:0] line);
    read_t read;
    read.handshake = cycle;
    read.slot = slot;
    read.line = line;
    read.check = (slot < DIR_ENTRIES) && (slot_count[slot] != 0);
    read.hold = slot_hold[slot];
    read.window = window_open;
    read.data = read.check ? program_beat(slot_program[slot] + 40'(int'(line) * 16), slot_epoch[slot]) : '0;
    reads[port].push_back(read);
    port_requested[port] = 1'b1;
  endfunction

  // Forget everything that a core reset clears
  function automatic void reset_core_state();
    frame_t kept [$];
    if (!cfg_rst_n) begin
      frames.delete();
    end
    for (int index = 0; index < frames.size(); index++) begin
      frame_t frame;
      frame = frames[index];
      if (index == 0 && frame.active && frame.evidence) begin
        continue;
      end
      if (index == 0 && frame.active && !frame.invalidation && frame.count != 0) begin
        frame.uncertain = 1'b1;
      end
      if (frame.uncertain && !cfg_rst_n) begin
        continue;
      end
      frame.active = 1'b0;
      frame.evidence = 1'b0;
      kept.push_back(frame);
    end
    frames = kept;
    loads.delete();
    invalidate_directory();
    fresh_directory = 1'b0;
    reset_order.delete();
    reset_order_open = 1'b1;
    for (int order = 0; order < DIR_ENTRIES; order++) begin
      reset_slot[order] = -1;
    end
    last_prog_base_valid = 1'b0;
    stopped = 1'b0;
    list_ok_at_stop = 0;
    for (int slot = 0; slot < 128; slot++) begin
      slot_count[slot] = 0;
    end
    u_victim_check.clear(slot_count);
    held_slot_of.delete();
    uncredited = 0;
    pairs_offered = 0;
    last_offer = cycle;
    for (int port = 0; port < 4; port++) begin
      reads[port].delete();
      last_win[port] = 0;
      port_requested[port] = 1'b0;
    end
    for (int index = 0; index < 3; index++) begin
      event_value[index] = 1'b0;
      event_known[index] = 1'b1;
      event_stamp[index] = cycle;
    end
    perf_state = 0;
    reads_clear_open = 1'b0;
    taken_in_frame = 0;
    list_outstanding = 0;
    list_received = 0;
    scan_beat = 0;
    last_ren_valid = 2'b00;
    last_arvalid = 1'b0;
    start_next();
  endfunction

  // Forget what a configuration reset clears
  function automatic void reset_cfg_state();
    frame_t kept [$];
    if (!rst_n) begin
      frames.delete();
    end
    for (int index = 0; index < frames.size(); index++) begin
      frame_t frame;
      frame = frames[index];
      if (index == 0 && frame.active && !frame.evidence && !frame.invalidation && frame.count != 0) begin
        frame.uncertain = 1'b1;
        frame.active = 1'b0;
        if (rst_n) begin
          kept.push_back(frame);
        end
      end else if (index == 0 && frame.active) begin
        kept.push_back(frame);
      end
    end
    frames = kept;
    irq_enable = 3'b000;
    irq_enable_stamp = cfg_cycle;
    draw_base_register = '0;
    draw_count_register = '0;
    prog_base_register = '0;
    write_address_seen = 1'b0;
    write_data_seen = 1'b0;
    read_address_seen = 1'b0;
    for (int index = 0; index < 3; index++) begin
      event_value[index] = 1'b0;
      event_known[index] = 1'b1;
      event_stamp[index] = cycle;
      event_last_clear[index] = cycle;
    end
  endfunction

  // Address inside the register map
  function automatic bit mapped(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_CTRL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_DRAW_BASE_LO, REG_DRAW_BASE_HI,
      REG_DRAW_COUNT, REG_PROG_BASE_LO, REG_PROG_BASE_HI, REG_PERF_DRAWS, REG_PERF_HITS,
      REG_PERF_MISSES, REG_PERF_READS, REG_CONFIG: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Merge written bytes
  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] value;
    value = old_value;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) begin
        value[8*lane +: 8] = data[8*lane +: 8];
      end
    end
    return value;
  endfunction

  // Apply a completed write
  function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                      logic [1:0] response);
    logic [31:0] value;
    if (trace) begin
      $display("[trace] %0d write %03h %08h strobe %b", cycle, address, data, strobe);
    end
    if (!mapped(address)) begin
      if (response != 2'd2) begin
        fail($sformatf("write to unmapped %03h answered %0d, not SLVERR", address, response));
      end
      return;
    end
    if (response != 2'd0) begin
      fail($sformatf("write to %03h answered %0d", address, response));
    end
    case ({address[11:2], 2'b00})
      REG_CTRL: begin
        if (strobe[0] && data[0]) begin
          post_command(1'b1, data[1]);
        end else if (strobe[0] && data[1]) begin
          post_command(1'b0, 1'b1);
        end
      end
      REG_IRQ_STATUS: begin
        for (int index = 0; index < 3; index++) begin
          if (strobe[0] && data[index]) begin
            clear_event(index);
          end
        end
      end
      REG_IRQ_ENABLE: begin
        if (strobe[0]) begin
          irq_enable = data[2:0];
          irq_enable_stamp = cfg_cycle;
        end
      end
      REG_DRAW_BASE_LO: begin
        value = merge(draw_base_register[31:0], data, strobe);
        draw_base_register[31:8] = value[31:8];
      end
      REG_DRAW_BASE_HI: begin
        value = merge({24'd0, draw_base_register[39:32]}, data, strobe);
        draw_base_register[39:32] = value[7:0];
      end
      REG_DRAW_COUNT: begin
        value = merge({12'd0, draw_count_register}, data, strobe);
        draw_count_register = value[19:0];
      end
      REG_PROG_BASE_LO: begin
        value = merge(prog_base_register[31:0], data, strobe);
        prog_base_register[31:9] = value[31:9];
      end
      REG_PROG_BASE_HI: begin
        value = merge({24'd0, prog_base_register[39:32]}, data, strobe);
        prog_base_register[39:32] = value[7:0];
      end
      default: begin
      end
    endcase
  endfunction

  // A model value that has not changed since before the read
  function automatic bit settled(longint unsigned stamp);
    return (read_cycle > stamp + SETTLE);
  endfunction

  // Check one bit of a read
  function automatic void check_bit(string name, logic value, bit expected);
    if (value !== expected) begin
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    end
  endfunction

  // Check a completed read
  function automatic void check_read(logic [11:0] address, logic [31:0] data, logic [1:0] response);
    reads_checked++;
    if (!mapped(address)) begin
      if (response != 2'd2 || data != 32'd0) begin
        fail($sformatf("read of unmapped %03h answered %0d with %08h", address, response, data));
      end
      return;
    end
    if (response != 2'd0) begin
      fail($sformatf("read of %03h answered %0d", address, response));
    end
    case ({address[11:2], 2'b00})
      REG_CTRL: begin
        if (data[31:2] != 0) begin
          fail($sformatf("CTRL reads %08h", data));
        end
        if (frames.size() == 0 && settled(last_completed) && settled(frame_activated) && !cfg_reset_recent()) begin
          if (data[1:0] != 2'b00) begin
            fail($sformatf("CTRL reads %08h with every command taken", data));
          end
        end
        if (frames.size() >= 2 && frames[0].active && !frames[0].invalidation && !frames[1].invalidation &&
            settled(frames[1].posted) && !stopped) begin
          check_bit("CTRL.START behind a running frame", data[0], 1'b1);
        end
      end
      REG_STATUS: begin
        if (data[31:3] != 0) begin
          fail($sformatf("STATUS reads %08h", data));
        end
        if (settled(core_reset_stamp)) begin
          check_bit("STATUS.CORE_RESET", data[STATUS_CORE_RESET], core_reset);
        end
        if (settled(stop_stamp) && settled(core_reset_stamp) && !core_reset) begin
          check_bit("STATUS.STOPPED", data[STATUS_STOPPED], stopped);
        end
        if (busy_known && settled(busy_stamp) && settled(core_reset_stamp) && !core_reset) begin
          check_bit("STATUS.BUSY", data[STATUS_BUSY], busy_value);
        end
      end
      REG_IRQ_STATUS: begin
        if (data[31:3] != 0) begin
          fail($sformatf("IRQ_STATUS reads %08h", data));
        end
        for (int index = 0; index < 3; index++) begin
          if (event_known[index] && settled(event_stamp[index]) && settled(core_reset_stamp)) begin
            check_bit($sformatf("IRQ_STATUS[%0d]", index), data[index], event_value[index]);
          end
        end
      end
      REG_IRQ_ENABLE: begin
        if (data != {29'd0, irq_enable}) begin
          fail($sformatf("IRQ_ENABLE reads %08h, expected %08h", data, {29'd0, irq_enable}));
        end
      end
      REG_DRAW_BASE_LO: begin
        if (data != {draw_base_register[31:8], 8'd0}) begin
          fail($sformatf("DRAW_BASE_LO reads %08h, expected %08h", data, {draw_base_register[31:8], 8'd0}));
        end
      end
      REG_DRAW_BASE_HI: begin
        if (data != {24'd0, draw_base_register[39:32]}) begin
          fail($sformatf("DRAW_BASE_HI reads %08h", data));
        end
      end
      REG_DRAW_COUNT: begin
        if (data != {12'd0, draw_count_register}) begin
          fail($sformatf("DRAW_COUNT reads %08h, expected %08h", data, {12'd0, draw_count_register}));
        end
      end
      REG_PROG_BASE_LO: begin
        if (data != {prog_base_register[31:9], 9'd0}) begin
          fail($sformatf("PROG_BASE_LO reads %08h, expected %08h", data, {prog_base_register[31:9], 9'd0}));
        end
      end
      REG_PROG_BASE_HI: begin
        if (data != {24'd0, prog_base_register[39:32]}) begin
          fail($sformatf("PROG_BASE_HI reads %08h", data));
        end
      end
      REG_PERF_DRAWS, REG_PERF_HITS, REG_PERF_MISSES, REG_PERF_READS: begin
        check_perf({address[11:2], 2'b00}, data);
      end
      REG_CONFIG: begin
        if (data != {16'd0, 8'(BANKS), 8'(DIR_ENTRIES)}) begin
          fail($sformatf("CONFIG reads %08h", data));
        end
      end
      default: begin
      end
    endcase
  endfunction

  // A configuration reset ended shortly before the read
  function automatic bit cfg_reset_recent();
    return cfg_reset || (cfg_cycle < cfg_rise + SETTLE);
  endfunction

  // Check a performance counter
  function automatic void check_perf(logic [11:0] address, logic [31:0] data);
    if (!settled(core_reset_stamp) || core_reset || (frames.size() != 0 && frames[0].uncertain)) begin
      return;
    end

    // Fetch-port reads count from the last clear, whether a frame runs or not
    if (address == REG_PERF_READS) begin
      if (!reads_clear_open && frame_serial == read_frame_serial) begin
        if (longint'(data) + 4 < longint'(read_responses - reads_clear_high) ||
            longint'(data) > longint'(responses - reads_clear_low) + 4) begin
          fail($sformatf("PERF_READS reads %0d, the ports returned %0d to %0d reads since it cleared", data,
                         read_responses - reads_clear_high, responses - reads_clear_low));
        end
      end
      return;
    end

    // Cleared by the core reset
    if (perf_state == 0) begin
      if (data != 0) begin
        fail($sformatf("performance counter %03h reads %0d after a core reset", address, data));
      end
      return;
    end

    // Frame done and nothing posted: exact figures
    if (perf_state == 1 && frames.size() == 0 && settled(last_completed)) begin
      case (address)
        REG_PERF_DRAWS: begin
          if (data != last_count) begin
            fail($sformatf("PERF_DRAWS reads %0d after a frame of %0d draws", data, last_count));
          end
        end
        REG_PERF_MISSES: begin
          if (data != last_loads) begin
            fail($sformatf("PERF_MISSES reads %0d, the frame issued %0d program loads", data, last_loads));
          end
          if (last_exact && data != last_misses) begin
            fail($sformatf("PERF_MISSES reads %0d, the frame had %0d new programs", data, last_misses));
          end
        end
        REG_PERF_HITS: begin
          if (last_exact && data != 2 * last_count - last_misses) begin
            fail($sformatf("PERF_HITS reads %0d, expected %0d", data, 2 * last_count - last_misses));
          end
          if (data + last_loads != 2 * last_count) begin
            fail($sformatf("PERF_HITS %0d + program loads %0d != 2 x %0d draws", data, last_loads, last_count));
          end
        end
        default: begin
        end
      endcase
      return;
    end

    // Frame running: bounds only
    if (perf_state == 2 && frames.size() != 0 && frames[0].active && !frames[0].invalidation &&
        frame_serial == read_frame_serial && settled(frame_activated)) begin
      case (address)
        REG_PERF_DRAWS: begin
          if (data > taken_in_frame || data + 8 < read_taken) begin
            fail($sformatf("PERF_DRAWS reads %0d, %0d to %0d draws were taken", data, read_taken,
                           taken_in_frame));
          end
        end
        REG_PERF_MISSES: begin
          if (data < read_loads) begin
            fail($sformatf("PERF_MISSES reads %0d after %0d program loads", data, read_loads));
          end
        end
        REG_PERF_HITS: begin
          if (data > 2 * frames[0].count) begin
            fail($sformatf("PERF_HITS reads %0d in a frame of %0d draws", data, frames[0].count));
          end
        end
        default: begin
        end
      endcase
    end
  endfunction

  // Follow the core clock ports
  always @(posedge clk) begin
    bit quiet;
    bit busy;

    // Track the core reset
    if (!rst_n && !core_reset) begin
      core_reset = 1'b1;
      core_fall = cycle;
      core_reset_stamp = cycle;
      reset_core_state();
      $display("[model] %0.3f ns: core reset", $realtime);
    end else if (rst_n && core_reset) begin
      core_reset = 1'b0;
      core_rise = cycle;
      core_reset_stamp = cycle;
    end
    if (core_reset) begin
      for (int index = 0; index < 3; index++) begin
        event_stamp[index] = cycle;
      end
      perf_state = 0;
      reads_clear_low = responses;
      reads_clear_high = responses;
    end
    if (reads_clear_open) begin
      reads_clear_high = responses;
      if (cycle >= reads_clear_until) begin
        reads_clear_open = 1'b0;
      end
    end

    // Check the ports held quiet in reset
    quiet = !rst_n && (cycle >= core_fall + RESET_QUIET);
    if (quiet) begin
      if (m_axi_arvalid || m_axi_rready || ren_valid != 2'b00 || fp_req_ready != 4'd0 || fp_rsp_valid != 4'd0) begin
        fail($sformatf("port active in core reset: arvalid %0d rready %0d ren_valid %0d req_ready %b rsp_valid %b",
                       m_axi_arvalid, m_axi_rready, ren_valid, fp_req_ready, fp_rsp_valid));
      end
    end
    if (rst_n && cycle >= core_rise + RESET_READY && cycle > RESET_READY && !m_axi_rready) begin
      fail("m_axi_rready low outside reset");
    end
    if (rst_n && cycle == core_rise + RESET_READY && core_rise != 0) begin
      for (int port = 0; port < 4; port++) begin
        if (!port_requested[port] && !fp_req_ready[port]) begin
          fail($sformatf("fp%0d_req_ready low %0d cycles after reset", port, RESET_READY));
        end
      end
    end

    if (rst_n) begin
      // Renderer: hold rule and offers
      begin
        if (ren_valid == 2'b10) begin
          fail("ren_valid is 10");
        end
        if (last_ren_valid != 2'b00 && !last_ren_ready &&
            (ren_valid != last_ren_valid || ren_draw != last_ren_draw || ren_vslot != last_ren_vslot ||
             ren_fslot != last_ren_fslot)) begin
          fail("renderer draw changed before ren_ready");
        end
        if (ren_valid != 2'b00 && !(last_ren_valid != 2'b00 && !last_ren_ready)) begin
          check_offer(0, ren_draw[15:0], ren_vslot[6:0], ren_fslot[6:0], 1'b0);
          if (ren_valid[1]) begin
            check_offer(1, ren_draw[31:16], ren_vslot[13:7], ren_fslot[13:7], 1'b0);
          end
        end
        if (ren_valid != 2'b00 && ren_ready) begin
          check_offer(0, ren_draw[15:0], ren_vslot[6:0], ren_fslot[6:0], 1'b1);
          if (ren_valid[1]) begin
            check_offer(1, ren_draw[31:16], ren_vslot[13:7], ren_fslot[13:7], 1'b1);
          end
        end
      end
      last_ren_valid = ren_valid;
      last_ren_ready = ren_ready;
      last_ren_draw = ren_draw;
      last_ren_vslot = ren_vslot;
      last_ren_fslot = ren_fslot;

      // Renderer credits
      if (ren_done != 2'b00) begin
        apply_credits(ren_done, ren_done_vslot, ren_done_fslot);
      end
      finish_invalidation();

      // L2 read address
      begin
        if (last_arvalid && !last_arready &&
            (!m_axi_arvalid || m_axi_araddr != last_araddr || m_axi_arlen != last_arlen || m_axi_arid != last_arid)) begin
          fail("read address changed or withdrawn before arready");
        end
        if (m_axi_arvalid && !(last_arvalid && !last_arready) && stopped && cycle > stop_cycle + STOP_SLACK) begin
          fail($sformatf("new read at %010h after the read error", m_axi_araddr));
        end
        if (m_axi_arvalid && m_axi_arready) begin
          read_request(m_axi_araddr, m_axi_arlen, m_axi_arid);
        end
      end
      last_arvalid = m_axi_arvalid;
      last_arready = m_axi_arready;
      last_araddr = m_axi_araddr;
      last_arlen = m_axi_arlen;
      last_arid = m_axi_arid;

      // L2 read data
      if (m_axi_rvalid && m_axi_rready) begin
        read_beat(m_axi_rid, m_axi_rresp, m_axi_rlast);
      end

      // Fetch ports: responses first, so that every rival win is known
      for (int port = 0; port < 4; port++) begin
        if (fp_rsp_valid[port]) begin
          fetch_response(port, fp_rsp_data[port]);
        end
      end
      for (int port = 0; port < 4; port++) begin
        if (full_rate && !fp_req_ready[port]) begin
          fail($sformatf("port %0d: req_ready low while every port reads its own bank", port));
        end
        if (fp_req_valid[port] && fp_req_ready[port]) begin
          fetch_request(port, fp_req_slot[port], fp_req_line[port]);
        end
      end
      for (int port = 0; port < 4; port++) begin
        if (reads[port].size() != 0 && cycle > reads[port][0].handshake + 40) begin
          fail($sformatf("port %0d: read of slot %0d line %0d not answered after 40 cycles", port,
                         reads[port][0].slot, reads[port][0].line));
          void'(reads[port].pop_front());
        end
      end
    end

    // Track BUSY
    busy = (frames.size() != 0);
    if (frames.size() != 0 && frames[0].uncertain) begin
      busy_known = 1'b0;
      busy_stamp = cycle;
    end else if (busy != busy_value || !busy_known) begin
      busy_value = busy;
      busy_known = 1'b1;
      busy_stamp = cycle;
    end

    // Publish the held slots
    for (int slot = 0; slot < 128; slot++) begin
      slot_held[slot] <= (slot < DIR_ENTRIES) && (slot_count[slot] != 0);
    end

    cycle = cycle + 1;
  end

  // Follow the configuration port
  always @(posedge cfg_clk) begin
    bit quiet;
    bit cut_start;
    frame_t cut_frame;
    bit expected_irq;
    bit irq_known;

    // Track the configuration reset
    if (!cfg_rst_n && !cfg_reset) begin
      cfg_reset = 1'b1;
      cfg_fall = cfg_cycle;
      cut_start = write_address_seen && write_data_seen && write_address[11:2] == 10'd0 && write_strobe[0] &&
                  write_data[0];
      cut_frame.invalidation = 1'b0;
      cut_frame.draw_base = draw_base_register;
      cut_frame.count = draw_count_register;
      cut_frame.prog_base = prog_base_register;
      cut_frame.invalidate = write_data[1];
      cut_frame.uncertain = 1'b1;
      cut_frame.active = 1'b0;
      cut_frame.evidence = 1'b0;
      cut_frame.posted = cycle;
      reset_cfg_state();
      if (cut_start && rst_n) begin
        $display("[model] %0.3f ns: START write cut by the configuration reset", $realtime);
        frames.push_back(cut_frame);
      end
      $display("[model] %0.3f ns: configuration reset", $realtime);
    end else if (cfg_rst_n && cfg_reset) begin
      cfg_reset = 1'b0;
      cfg_rise = cfg_cycle;
    end
    if (cfg_reset) begin
      for (int index = 0; index < 3; index++) begin
        event_stamp[index] = cycle;
        event_last_clear[index] = cycle;
      end
      irq_enable_stamp = cfg_cycle;
    end

    // Check the port held quiet in reset
    quiet = !cfg_rst_n && (cfg_cycle >= cfg_fall + RESET_QUIET);
    if (quiet) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || irq) begin
        fail($sformatf("configuration port active in its reset: awready %0d wready %0d arready %0d irq %0d",
                       s_axil_awready, s_axil_wready, s_axil_arready, irq));
      end
    end

    // Check that writes wait while the core is in reset
    if (!rst_n && cycle >= core_fall + RESET_QUIET && cfg_rst_n &&
        ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready))) begin
      fail("configuration write accepted while the core is in reset");
    end

    // Check that the port answers within its bound
    if (cfg_rst_n && cfg_cycle > cfg_rise + 8 && s_axil_arvalid && !s_axil_arready) begin
      read_wait++;
      if (read_wait > 16) begin
        fail("configuration read not accepted for 16 cycles");
        read_wait = 0;
      end
    end else begin
      read_wait = 0;
    end
    if (cfg_rst_n && rst_n && cfg_cycle > cfg_rise + 8 && cycle > core_rise + 16 && s_axil_awvalid &&
        !s_axil_awready) begin
      write_wait++;
      if (write_wait > 16) begin
        fail("configuration write not accepted for 16 cycles");
        write_wait = 0;
      end
    end else begin
      write_wait = 0;
    end

    if (cfg_rst_n) begin
      // Follow writes
      if (s_axil_awvalid && s_axil_awready) begin
        if (write_address_seen) begin
          fail("second write address before the response");
        end
        write_address_seen = 1'b1;
        write_address = s_axil_awaddr;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        if (write_data_seen) begin
          fail("second write data before the response");
        end
        write_data_seen = 1'b1;
        write_data = s_axil_wdata;
        write_strobe = s_axil_wstrb;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        if (!write_address_seen || !write_data_seen) begin
          fail("write response before the address and data were taken");
        end else begin
          apply_write(write_address, write_data, write_strobe, s_axil_bresp);
        end
        write_address_seen = 1'b0;
        write_data_seen = 1'b0;
      end

      // Follow reads
      if (s_axil_arvalid && s_axil_arready) begin
        if (read_address_seen) begin
          fail("second read address before the data");
        end
        read_address_seen = 1'b1;
        read_address = s_axil_araddr;
        read_cycle = cycle;
        read_frame_serial = frame_serial;
        read_taken = taken_in_frame;
        read_loads = loads_in_frame;
        read_responses = responses;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (!read_address_seen) begin
          fail("read data before the address was taken");
        end else begin
          check_read(read_address, s_axil_rdata, s_axil_rresp);
        end
        read_address_seen = 1'b0;
      end

      // Check irq against the enabled events
      expected_irq = 1'b0;
      irq_known = (cfg_cycle > irq_enable_stamp + 4) && (cycle > core_reset_stamp + SETTLE);
      for (int index = 0; index < 3; index++) begin
        if (irq_enable[index]) begin
          if (!event_known[index] || cycle <= event_stamp[index] + SETTLE) begin
            irq_known = 1'b0;
          end
          expected_irq |= event_value[index];
        end
      end
      if (irq_known && irq !== expected_irq) begin
        fail($sformatf("irq is %0d, expected %0d (IRQ_ENABLE %b)", irq, expected_irq, irq_enable));
      end
    end

    cfg_cycle = cfg_cycle + 1;
  end

  // Judge every new program of the final revision by least recent use
  pps_victim_check u_victim_check ();

  // Start from an empty directory
  initial begin
    trace = $test$plusargs("trace");
    invalidate_directory();
    fresh_directory = 1'b0;
    busy_known = 1'b1;
    for (int index = 0; index < 3; index++) begin
      event_value[index] = 1'b0;
      event_known[index] = 1'b1;
      event_stamp[index] = 0;
      event_last_set[index] = 0;
      event_last_clear[index] = 0;
    end
    for (int slot = 0; slot < 128; slot++) begin
      slot_count[slot] = 0;
      slot_hold[slot] = 0;
      slot_epoch[slot] = 0;
      slot_program[slot] = '0;
    end
    for (int port = 0; port < 4; port++) begin
      last_win[port] = 0;
      port_responses[port] = 0;
      port_requested[port] = 1'b0;
    end
    for (int index = 0; index < HISTORY; index++) begin
      fill_banks[index] = 0;
      fill_cycle[index] = '1;
      for (int port = 0; port < 4; port++) begin
        win_cycle[index][port] = '1;
        win_bank[index][port] = -1;
      end
    end
  end

endmodule
