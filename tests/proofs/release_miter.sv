// Release unit mutant miter
module release_miter
  import pps_pkg::*;
#(
  parameter int DIR_ENTRIES  = 48,
  parameter bit CHECK_LEMMAS = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   cmd_start,
  input  logic                   cmd_invalidate,
  input  logic [ADDR_W-1:8]      cfg_draw_base,
  input  logic [19:0]            cfg_draw_count,
  input  logic [ADDR_W-1:9]      cfg_prog_base,
  input  logic [2:0]             event_clear,
  input  logic                   refs_zero,
  input  logic                   fetch_idle,
  input  logic                   credit_error,
  input  logic [2:0]             hit_count,
  input  logic [2:0]             miss_count,
  input  logic [2:0]             read_count,

  input  logic                   fetch_ar_valid,
  input  logic [ADDR_W-1:0]      fetch_ar_addr,

  input  logic                   m_axi_arready,
  input  logic                   m_axi_rvalid,
  input  logic [BEAT_W-1:0]      m_axi_rdata,
  input  logic                   m_axi_rid,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,

  input  draw_t [1:0]            rel_draw,
  input  logic [DIR_ENTRIES-1:0] resident,

  input  logic                   ren_ready,
  input  logic [1:0]             ren_done,
  input  logic [13:0]            ren_done_vslot,
  input  logic [13:0]            ren_done_fslot
);

  // Read channel
  logic                    m_axi_arvalid;
  logic [ADDR_W-1:0]       m_axi_araddr;
  logic [7:0]              m_axi_arlen;
  logic                    m_axi_arid;
  logic                    m_axi_rready;
  logic                    scan_ar_valid;
  logic                    scan_ar_ready;
  logic [ADDR_W-1:0]       scan_ar_addr;
  logic [7:0]              scan_ar_len;
  logic                    fetch_ar_ready;
  logic                    rd_valid;
  logic                    rd_id;
  logic [BEAT_W-1:0]       rd_data;
  logic                    rd_last;
  logic                    rd_error;
  logic                    read_error;

  // Draw path
  logic                    pair_valid;
  logic                    pair_ready;
  logic [1:0]              pair_mask;
  logic [1:0][ENTRY_W-1:0] pair_entry;
  logic                    rel_valid;
  logic [1:0]              rel_mask;

  // Frame control
  logic                    frame_start;
  logic [ADDR_W-1:8]       draw_base;
  logic [19:0]             draw_count;
  logic                    stop;

  // Release outputs of both copies
  logic                    gold_rel_ready;
  logic                    gold_frame_done;
  logic [1:0]              gold_draws_taken;
  logic [1:0]              gold_ren_valid;
  logic [31:0]             gold_ren_draw;
  logic [13:0]             gold_ren_vslot;
  logic [13:0]             gold_ren_fslot;
  logic [1:0]              gold_credit_valid;
  logic [1:0][SLOT_W-1:0]  gold_credit_vslot;
  logic [1:0][SLOT_W-1:0]  gold_credit_fslot;
  logic                    mutant_rel_ready;
  logic                    mutant_frame_done;
  logic [1:0]              mutant_draws_taken;
  logic [1:0]              mutant_ren_valid;
  logic [31:0]             mutant_ren_draw;
  logic [13:0]             mutant_ren_vslot;
  logic [13:0]             mutant_ren_fslot;
  logic [1:0]              mutant_credit_valid;
  logic [1:0][SLOT_W-1:0]  mutant_credit_vslot;
  logic [1:0][SLOT_W-1:0]  mutant_credit_fslot;

  // L2 read master, shared
  pps_axi_master axi_master (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .scan_ar_valid (scan_ar_valid),
    .scan_ar_ready (scan_ar_ready),
    .scan_ar_addr  (scan_ar_addr),
    .scan_ar_len   (scan_ar_len),
    .fetch_ar_valid(fetch_ar_valid),
    .fetch_ar_ready(fetch_ar_ready),
    .fetch_ar_addr (fetch_ar_addr),
    .rd_valid      (rd_valid),
    .rd_id         (rd_id),
    .rd_data       (rd_data),
    .rd_last       (rd_last),
    .rd_error      (rd_error),
    .read_error    (read_error)
  );

  // Draw-list scanner, shared
  pps_scanner scanner (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .frame_start  (frame_start),
    .draw_base    (draw_base),
    .draw_count   (draw_count),
    .stop         (stop),
    .scan_ar_valid(scan_ar_valid),
    .scan_ar_ready(scan_ar_ready),
    .scan_ar_addr (scan_ar_addr),
    .scan_ar_len  (scan_ar_len),
    .rd_valid     (rd_valid),
    .rd_id        (rd_id),
    .rd_data      (rd_data),
    .rd_error     (rd_error),
    .pair_valid   (pair_valid),
    .pair_ready   (pair_ready),
    .pair_mask    (pair_mask),
    .pair_entry   (pair_entry),
    .list_done    ()
  );

  // Residency directory, shared
  // The proof script cuts its commit condition and leaves only the pair path, so the lookup,
  // allocation and credit inputs below reach nothing.
  pps_directory #(
    .DIR_ENTRIES(DIR_ENTRIES)
  ) directory (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_mask      (pair_mask),
    .pair_entry     (pair_entry),
    .rel_valid      (rel_valid),
    .rel_ready      (gold_rel_ready),
    .rel_mask       (rel_mask),
    .rel_draw       (),
    .alloc_valid    (),
    .alloc_slot     (),
    .alloc_handle   (),
    .load_done_valid(1'b0),
    .load_done_slot ('0),
    .credit_valid   (gold_credit_valid),
    .credit_vslot   (gold_credit_vslot),
    .credit_fslot   (gold_credit_fslot),
    .resident       (),
    .invalidate_go  (1'b0),
    .refs_zero      (),
    .credit_error   (),
    .hit_count      (),
    .miss_count     ()
  );

  // Frame control, shared
  pps_frame frame (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cmd_start       (cmd_start),
    .cmd_invalidate  (cmd_invalidate),
    .cfg_draw_base   (cfg_draw_base),
    .cfg_draw_count  (cfg_draw_count),
    .cfg_prog_base   (cfg_prog_base),
    .event_clear     (event_clear),
    .start_taken     (),
    .invalidate_taken(),
    .busy            (),
    .stopped         (),
    .core_reset      (),
    .events          (),
    .perf_draws      (),
    .perf_hits       (),
    .perf_misses     (),
    .perf_reads      (),
    .frame_start     (frame_start),
    .draw_base       (draw_base),
    .draw_count      (draw_count),
    .prog_base       (),
    .stop            (stop),
    .invalidate_go   (),
    .frame_done      (gold_frame_done),
    .refs_zero       (refs_zero),
    .fetch_idle      (fetch_idle),
    .read_error      (read_error),
    .credit_error    (credit_error),
    .draws_taken     (gold_draws_taken),
    .hit_count       (hit_count),
    .miss_count      (miss_count),
    .read_count      (read_count)
  );

  // Both release copies see the same inputs
  // The gold copy drives the shared units. The proof script ties the guard of the remaining
  // count to 1 in the mutant copy after elaboration.
  pps_release #(
    .DIR_ENTRIES(DIR_ENTRIES)
  ) gold (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rel_valid     (rel_valid),
    .rel_ready     (gold_rel_ready),
    .rel_mask      (rel_mask),
    .rel_draw      (rel_draw),
    .resident      (resident),
    .frame_start   (frame_start),
    .draw_count    (draw_count),
    .frame_done    (gold_frame_done),
    .draws_taken   (gold_draws_taken),
    .ren_valid     (gold_ren_valid),
    .ren_ready     (ren_ready),
    .ren_draw      (gold_ren_draw),
    .ren_vslot     (gold_ren_vslot),
    .ren_fslot     (gold_ren_fslot),
    .ren_done      (ren_done),
    .ren_done_vslot(ren_done_vslot),
    .ren_done_fslot(ren_done_fslot),
    .credit_valid  (gold_credit_valid),
    .credit_vslot  (gold_credit_vslot),
    .credit_fslot  (gold_credit_fslot)
  );

  pps_release #(
    .DIR_ENTRIES(DIR_ENTRIES)
  ) mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rel_valid     (rel_valid),
    .rel_ready     (mutant_rel_ready),
    .rel_mask      (rel_mask),
    .rel_draw      (rel_draw),
    .resident      (resident),
    .frame_start   (frame_start),
    .draw_count    (draw_count),
    .frame_done    (mutant_frame_done),
    .draws_taken   (mutant_draws_taken),
    .ren_valid     (mutant_ren_valid),
    .ren_ready     (ren_ready),
    .ren_draw      (mutant_ren_draw),
    .ren_vslot     (mutant_ren_vslot),
    .ren_fslot     (mutant_ren_fslot),
    .ren_done      (ren_done),
    .ren_done_vslot(ren_done_vslot),
    .ren_done_fslot(ren_done_fslot),
    .credit_valid  (mutant_credit_valid),
    .credit_vslot  (mutant_credit_vslot),
    .credit_fslot  (mutant_credit_fslot)
  );

  // Count the first cycles and track the reset
  logic [1:0] age_q    = 2'd0;
  logic       reset_q  = 1'b0;
  logic       reset_qq = 1'b0;
  logic       first;
  logic       settled;

  always_ff @(posedge clk) begin
    if (age_q != 2'd2) begin
      age_q <= age_q + 2'd1;
    end
    reset_q  <= rst;
    reset_qq <= reset_q;
  end

  assign first   = age_q == 2'd0;
  assign settled = age_q != 2'd0;

  // Make every step a rising edge, reset in cycle 0 and hold every reset for two cycles
  always_comb begin
    assume (clk);
    if (age_q != 2'd2) begin
      assume (rst);
    end
    if (reset_q && !reset_qq) begin
      assume (rst);
    end
  end

  // Check the cycle count against the reset history
  always_comb begin
    assert (age_q != 2'd3);
    if (age_q == 2'd0) begin
      assert (!reset_q && !reset_qq);
    end
    if (age_q == 2'd1) begin
      assert (reset_q && !reset_qq);
    end
  end

  // Model the L2 side of the read channel
  // Every burst is answered with exactly its ARLEN + 1 beats, in request order within an ID, and
  // rlast marks the last one. Program bursts are always 32 beats. Draw-list bursts are 16 beats
  // except the youngest, which a lemma below checks, so the oldest one ends after 16 beats or
  // with the last beat due. The L2 port is reset with the core and forgets every read in flight.
  logic       address_taken;
  logic       program_address;
  logic       list_address;
  logic       beat_taken;
  logic       program_beat;
  logic       list_beat;
  logic       program_last;
  logic       list_last;
  logic [5:0] program_bursts;

  logic [9:0] program_due_q;
  logic [8:0] list_due_q;
  logic [3:0] list_bursts_q;
  logic [3:0] list_served_q;
  logic       list_short_q;

  assign address_taken   = m_axi_arvalid & m_axi_arready;
  assign program_address = address_taken & !m_axi_arid;
  assign list_address    = address_taken & m_axi_arid;
  assign beat_taken      = m_axi_rvalid & m_axi_rready;
  assign program_beat    = beat_taken & !m_axi_rid;
  assign list_beat       = beat_taken & m_axi_rid;
  assign program_last    = program_due_q[4:0] == 5'd1;
  assign list_last       = (list_bursts_q == 4'd1) ? (list_due_q == 9'd1) : (list_served_q == 4'd15);
  assign program_bursts  = 6'((11'(program_due_q) + 11'd31) >> 5);

  always_ff @(posedge clk) begin
    if (rst) begin
      program_due_q <= '0;
      list_due_q    <= '0;
      list_bursts_q <= '0;
      list_served_q <= '0;
      list_short_q  <= 1'b0;
    end else begin
      program_due_q <= program_due_q + (program_address ? 10'(m_axi_arlen) + 10'd1 : 10'd0)
                     - 10'(program_beat);
      list_due_q    <= list_due_q + (list_address ? 9'(m_axi_arlen) + 9'd1 : 9'd0) - 9'(list_beat);
      list_bursts_q <= list_bursts_q + 4'(list_address) - 4'(list_beat & list_last);
      if (list_beat) begin
        list_served_q <= list_last ? 4'd0 : list_served_q + 4'd1;
      end
      if (list_address) begin
        list_short_q <= m_axi_arlen[3:0] != 4'd15;
      end else if (list_beat && list_last && list_bursts_q == 4'd1) begin
        list_short_q <= 1'b0;
      end
    end
  end

  // Return beats only for bursts that are due, with rlast in place
  // The fetch sequencer is replaced by free requests, held to its limit of 16 program loads.
  always_comb begin
    if (program_beat) begin
      assume (program_due_q != '0);
      assume (m_axi_rlast == program_last);
    end
    if (list_beat) begin
      assume (list_due_q != '0);
      assume (m_axi_rlast == list_last);
    end
    if (fetch_ar_valid) begin
      assume (program_bursts + 6'(m_axi_arvalid & !m_axi_arid) < 6'd16);
    end
  end

  // Start both release copies from the same state
  always_comb begin
    if (first) begin
      assume (gold.active_q == mutant.active_q);
      assume (gold.queue_mask == mutant.queue_mask);
      assume (gold.queue_draw == mutant.queue_draw);
      assume (gold.write_pointer_q == mutant.write_pointer_q);
      assume (gold.read_pointer_q == mutant.read_pointer_q);
      assume (gold.count_q == mutant.count_q);
      assume (gold.rel_ready_q == mutant.rel_ready_q);
      assume (gold.head_mask_q == mutant.head_mask_q);
      assume (gold.head_draw_q == mutant.head_draw_q);
      assume (gold.out_valid_q == mutant.out_valid_q);
      assume (gold.out_draw_q == mutant.out_draw_q);
      assume (gold.skid_valid_q == mutant.skid_valid_q);
      assume (gold.skid_draw_q == mutant.skid_draw_q);
      assume (gold.taken_q == mutant.taken_q);
      assume (gold.done_q == mutant.done_q);
      assume (gold.done_vslot_q == mutant.done_vslot_q);
      assume (gold.done_fslot_q == mutant.done_fslot_q);
      assume (gold.uncredited_q == mutant.uncredited_q);
      assume (gold.frame_start_q == mutant.frame_start_q);
      assume (gold.frame_active_q == mutant.frame_active_q);
      assume (gold.remaining_q == mutant.remaining_q);
      assume (gold.frame_done_q == mutant.frame_done_q);
    end
  end

  // Compare every output of the release unit
  always_comb begin
    assert (gold_rel_ready == mutant_rel_ready);
    assert (gold_frame_done == mutant_frame_done);
    assert (gold_draws_taken == mutant_draws_taken);
    assert (gold_ren_valid == mutant_ren_valid);
    assert (gold_ren_draw == mutant_ren_draw);
    assert (gold_ren_vslot == mutant_ren_vslot);
    assert (gold_ren_fslot == mutant_ren_fslot);
    assert (gold_credit_valid == mutant_credit_valid);
    assert (gold_credit_vslot == mutant_credit_vslot);
    assert (gold_credit_fslot == mutant_credit_fslot);
  end

  // Check the invariants that make the comparison inductive
  if (CHECK_LEMMAS) begin : lemmas
    function automatic logic [1:0] ones(input logic [1:0] bits);
      return {1'b0, bits[0]} + {1'b0, bits[1]};
    endfunction

    function automatic logic [1:0] entry_draws(input logic single);
      return single ? 2'd1 : 2'd2;
    endfunction

    logic [5:0]  queue_draws;
    logic [23:0] release_draws;
    logic [23:0] directory_draws;
    logic [23:0] scanner_draws;
    logic [23:0] list_draws;
    logic [23:0] frame_draws;
    logic [8:0]  list_requested;
    logic [8:0]  list_in_master;
    logic [23:0] list_beats_owed;

    // Count the draws held in the release queue
    // Only the last pair of an odd count carries one draw, and it is the youngest pair in flight
    // (checked below), so every queued pair but the youngest carries two.
    logic [3:0]  queue_youngest;
    logic        queue_single;
    logic [15:0] queued;

    always_comb begin
      queue_youngest = gold.write_pointer_q - 4'd1;
      queue_single   = gold.count_q != '0 && gold.queue_mask[queue_youngest] == 2'b01;
      queue_draws    = {gold.count_q, 1'b0} - 6'(queue_single);
      for (int i = 0; i < 16; i++) begin
        queued[i] = {1'b0, 4'(i) - gold.read_pointer_q} < gold.count_q;
      end
    end

    // Count the draws of the frame at every stage
    // A beat that the scanner has not read yet stands for two draws, except the last beat
    // of an odd count.
    always_comb begin
      release_draws = 24'(ones(gold.taken_q)) + 24'(ones(gold.out_valid_q)) + 24'(ones(gold.skid_valid_q))
                    + 24'(ones(gold.head_mask_q)) + 24'(queue_draws);
      directory_draws = (directory.rel_valid ? 24'(ones(directory.rel_mask)) : 24'd0)
                      + (directory.stage_valid_q ? 24'(ones(directory.stage_mask_q)) : 24'd0)
                      + (directory.skid_valid_q ? 24'(ones(directory.skid_mask_q)) : 24'd0);
      scanner_draws = (scanner.head_valid_q ? 24'(entry_draws(scanner.head_single_q)) : 24'd0)
                    + ((scanner.skid_count_q != 2'd0) ? 24'(entry_draws(scanner.skid_single_q[0])) : 24'd0)
                    + ((scanner.skid_count_q == 2'd2) ? 24'(entry_draws(scanner.skid_single_q[1])) : 24'd0)
                    + (scanner.read_pending_q ? 24'(entry_draws(scanner.read_single_q)) : 24'd0);
      list_draws = {3'd0, scanner.read_left_q, 1'b0} - 24'(scanner.odd_q && scanner.read_left_q != '0);
      frame_draws = release_draws + directory_draws + scanner_draws + list_draws;
    end

    // Count the draw-list beats requested and not yet taken by the scanner
    always_comb begin
      list_requested = (scanner.ar_valid_q ? 9'(scanner.ar_len_q) + 9'd1 : 9'd0)
                     + ((axi_master.arvalid_q && axi_master.arid_q) ? 9'(axi_master.arlen_q) + 9'd1 : 9'd0);
      list_in_master = 9'(axi_master.beat_q && axi_master.rid_q) + 9'(axi_master.rd_valid_q && axi_master.rd_id_q);
      list_beats_owed = 24'(list_requested) + 24'(list_in_master) + 24'(list_due_q);
    end

    // Check the frame count against the draws in flight
    always_comb begin
      if (settled) begin
        if (gold.frame_active_q) begin
          assert ({4'd0, gold.remaining_q} >= frame_draws);
          assert (gold.remaining_q >= 20'(gold.taken_count));
        end else begin
          assert (frame_draws == '0);
        end
        assert (24'(scanner.rows_ready_q) + list_beats_owed + 24'(scanner.request_left_q)
                <= 24'(scanner.read_left_q));
        assert (24'(scanner.rows_free_q) + 24'(scanner.rows_ready_q) + list_beats_owed <= 24'd128);
      end
    end

    // Check the frame sequence across the units
    always_comb begin
      if (settled) begin
        assert (frame.frame_active_q == (frame.frame_start_q | gold.frame_start_q | gold.frame_active_q
                                         | gold.frame_done_q));
        assert (3'(frame.frame_start_q) + 3'(gold.frame_start_q) + 3'(gold.frame_active_q) + 3'(gold.frame_done_q)
                <= 3'd1);
        assert (!frame.start_wait_q || !frame.frame_active_q);
        assert (scanner.start_q == gold.frame_start_q);
      end
    end

    // Check the release queue and its gate
    always_comb begin
      if (settled) begin
        assert (gold.count_q <= 5'd16);
        assert (gold.write_pointer_q == gold.read_pointer_q + gold.count_q[3:0]);
        assert (gold.count_q + 5'(rel_valid) + 5'(gold.rel_ready_q) <= 5'd16);
        if (rel_valid || gold.frame_start_q || gold.frame_active_q) begin
          assert (gold.active_q);
        end
        if (!gold.active_q) begin
          assert (gold.count_q == '0);
          assert (gold.head_mask_q == '0);
          assert (gold.out_valid_q == '0);
          assert (gold.skid_valid_q == '0);
          assert (gold.taken_q == '0);
        end
      end
    end

    // Check that nothing of the frame follows a pair with one draw
    logic after_read;
    logic after_pending;
    logic after_skid;
    logic after_scanner_head;
    logic after_directory_skid;
    logic after_stage;
    logic after_release_input;

    always_comb begin
      after_read           = scanner.read_left_q == '0;
      after_pending        = after_read && !scanner.read_pending_q;
      after_skid           = after_pending && scanner.skid_count_q <= 2'd1;
      after_scanner_head   = after_pending && scanner.skid_count_q == 2'd0;
      after_directory_skid = after_scanner_head && !scanner.head_valid_q;
      after_stage          = after_directory_skid && !directory.skid_valid_q;
      after_release_input  = after_stage && !directory.stage_valid_q;
    end

    always_comb begin
      if (settled) begin
        if (scanner.read_pending_q && scanner.read_single_q) begin
          assert (after_read);
        end
        if (scanner.skid_count_q == 2'd2 && scanner.skid_single_q[1]) begin
          assert (after_pending);
        end
        if (scanner.skid_count_q != 2'd0 && scanner.skid_single_q[0]) begin
          assert (after_skid);
        end
        if (scanner.head_valid_q && scanner.head_single_q) begin
          assert (after_scanner_head);
        end
        if (directory.skid_valid_q && directory.skid_mask_q != 2'b11) begin
          assert (directory.skid_mask_q == 2'b01);
          assert (after_directory_skid);
        end
        if (directory.stage_valid_q && directory.stage_mask_q != 2'b11) begin
          assert (directory.stage_mask_q == 2'b01);
          assert (after_stage);
        end
        if (rel_valid && rel_mask != 2'b11) begin
          assert (rel_mask == 2'b01);
          assert (after_release_input);
        end
        if (gold.count_q != '0) begin
          assert (gold.queue_mask[queue_youngest] == 2'b01 || gold.queue_mask[queue_youngest] == 2'b11);
        end
        if (queue_single) begin
          assert (after_release_input && !rel_valid);
        end
      end
    end

    for (genvar i = 0; i < 16; i++) begin : queue_entries
      always_comb begin
        if (settled && queued[i] && 4'(i) != queue_youngest) begin
          assert (gold.queue_mask[i] == 2'b11);
        end
      end
    end

    // Check the scanner's output stage and its gate
    always_comb begin
      if (settled) begin
        assert (3'(scanner.head_valid_q) + 3'(scanner.skid_count_q) + 3'(scanner.read_pending_q) <= 3'd3);
        assert (scanner.skid_count_q != 2'd3);
        if (scanner.skid_count_q != 2'd0) begin
          assert (scanner.head_valid_q);
        end
        if (scanner.start_q || scanner.head_valid_q || scanner.ar_valid_q) begin
          assert (scanner.active_q);
        end
      end
    end

    // Check the read master against the L2 model
    always_comb begin
      if (settled) begin
        assert (8'(axi_master.bursts_q) + 8'(axi_master.handshake_q)
                == 8'(program_bursts) + 8'(list_bursts_q) + 8'(axi_master.beat_q && axi_master.rlast_q));
        if (program_due_q != '0 || list_due_q != '0 || axi_master.arvalid_q || axi_master.handshake_q
            || axi_master.beat_q) begin
          assert (axi_master.active_q);
        end
        if (axi_master.arvalid_q && axi_master.arid_q) begin
          assert (axi_master.arlen_q[7:4] == 4'd0);
        end
        if (axi_master.arvalid_q && !axi_master.arid_q) begin
          assert (axi_master.arlen_q == 8'd31);
        end
        assert (program_bursts + 6'(axi_master.arvalid_q && !axi_master.arid_q) <= 6'd16);
        assert (program_due_q <= 10'd512);
      end
    end

    // Check the shape of the draw-list bursts due
    always_comb begin
      if (settled) begin
        assert ((list_bursts_q == '0) == (list_due_q == '0));
        assert (list_bursts_q <= 4'd9);
        if (list_bursts_q == '0) begin
          assert (list_served_q == '0);
          assert (!list_short_q);
        end
        if (!list_short_q) begin
          assert (12'(list_due_q) + 12'(list_served_q) == {4'd0, list_bursts_q, 4'd0});
        end else begin
          assert (12'(list_due_q) + 12'(list_served_q) < {4'd0, list_bursts_q, 4'd0});
          assert (12'(list_due_q) + 12'(list_served_q) + 12'd16 > {4'd0, list_bursts_q, 4'd0});
          assert (scanner.request_left_q == '0);
          assert (!scanner.ar_valid_q);
          assert (!(axi_master.arvalid_q && axi_master.arid_q));
        end
        if (axi_master.arvalid_q && axi_master.arid_q && axi_master.arlen_q != 8'd15) begin
          assert (scanner.request_left_q == '0);
          assert (!scanner.ar_valid_q);
        end
        if (scanner.ar_valid_q && scanner.ar_len_q != 4'd15) begin
          assert (scanner.request_left_q == '0);
        end
      end
    end

    // Check that the copies agree on every register
    always_comb begin
      if (settled) begin
        assert (gold.active_q == mutant.active_q);
        assert (gold.queue_mask == mutant.queue_mask);
        assert (gold.queue_draw == mutant.queue_draw);
        assert (gold.write_pointer_q == mutant.write_pointer_q);
        assert (gold.read_pointer_q == mutant.read_pointer_q);
        assert (gold.count_q == mutant.count_q);
        assert (gold.rel_ready_q == mutant.rel_ready_q);
        assert (gold.head_mask_q == mutant.head_mask_q);
        assert (gold.head_draw_q == mutant.head_draw_q);
        assert (gold.out_valid_q == mutant.out_valid_q);
        assert (gold.out_draw_q == mutant.out_draw_q);
        assert (gold.skid_valid_q == mutant.skid_valid_q);
        assert (gold.skid_draw_q == mutant.skid_draw_q);
        assert (gold.taken_q == mutant.taken_q);
        assert (gold.done_q == mutant.done_q);
        assert (gold.done_vslot_q == mutant.done_vslot_q);
        assert (gold.done_fslot_q == mutant.done_fslot_q);
        assert (gold.uncredited_q == mutant.uncredited_q);
        assert (gold.frame_start_q == mutant.frame_start_q);
        assert (gold.frame_active_q == mutant.frame_active_q);
        assert (gold.remaining_q == mutant.remaining_q);
        assert (gold.frame_done_q == mutant.frame_done_q);
      end
    end
  end

endmodule
