// Scanner gate mutant miter
module scanner_miter
  import pps_pkg::*;
#(
  parameter bit CHECK_LEMMAS = 1'b1,
  parameter bit MASTER_RULES = 1'b1,
  parameter bit QUIET_START  = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    frame_start,
  input  logic [ADDR_W-1:8]       draw_base,
  input  logic [19:0]             draw_count,
  input  logic                    stop,

  input  logic                    scan_ar_ready,
  input  logic                    rd_valid,
  input  logic                    rd_id,
  input  logic [BEAT_W-1:0]       rd_data,
  input  logic                    rd_error,
  input  logic                    program_busy,

  input  logic                    pair_ready
);

  // Outputs of both copies
  logic                    gold_ar_valid;
  logic [ADDR_W-1:0]       gold_ar_addr;
  logic [7:0]              gold_ar_len;
  logic                    gold_pair_valid;
  logic [1:0]              gold_pair_mask;
  logic [1:0][ENTRY_W-1:0] gold_pair_entry;
  logic                    gold_list_done;
  logic                    mutant_ar_valid;
  logic [ADDR_W-1:0]       mutant_ar_addr;
  logic [7:0]              mutant_ar_len;
  logic                    mutant_pair_valid;
  logic [1:0]              mutant_pair_mask;
  logic [1:0][ENTRY_W-1:0] mutant_pair_entry;
  logic                    mutant_list_done;

  pps_scanner gold (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .frame_start  (frame_start),
    .draw_base    (draw_base),
    .draw_count   (draw_count),
    .stop         (stop),
    .scan_ar_valid(gold_ar_valid),
    .scan_ar_ready(scan_ar_ready),
    .scan_ar_addr (gold_ar_addr),
    .scan_ar_len  (gold_ar_len),
    .rd_valid     (rd_valid),
    .rd_id        (rd_id),
    .rd_data      (rd_data),
    .rd_error     (rd_error),
    .pair_valid   (gold_pair_valid),
    .pair_ready   (pair_ready),
    .pair_mask    (gold_pair_mask),
    .pair_entry   (gold_pair_entry),
    .list_done    (gold_list_done)
  );

  // The proof script writes this copy of pps_scanner with the mutation applied
  pps_scanner_mutant mutant (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .frame_start  (frame_start),
    .draw_base    (draw_base),
    .draw_count   (draw_count),
    .stop         (stop),
    .scan_ar_valid(mutant_ar_valid),
    .scan_ar_ready(scan_ar_ready),
    .scan_ar_addr (mutant_ar_addr),
    .scan_ar_len  (mutant_ar_len),
    .rd_valid     (rd_valid),
    .rd_id        (rd_id),
    .rd_data      (rd_data),
    .rd_error     (rd_error),
    .pair_valid   (mutant_pair_valid),
    .pair_ready   (pair_ready),
    .pair_mask    (mutant_pair_mask),
    .pair_entry   (mutant_pair_entry),
    .list_done    (mutant_list_done)
  );

  // Count the first cycles and track the reset
  logic [1:0] age_q    = 2'd0;
  logic       reset_q  = 1'b0;
  logic       reset_qq = 1'b0;
  logic       settled;

  always_ff @(posedge clk) begin
    if (age_q != 2'd2) begin
      age_q <= age_q + 2'd1;
    end
    reset_q  <= rst;
    reset_qq <= reset_q;
  end

  assign settled = age_q != 2'd0;

  // Make every step a rising edge, reset in cycle 0 and hold every reset for two cycles
  always_comb begin
    assume (clk);
    assume (!scan_en);
    if (age_q != 2'd2) begin
      assume (rst);
    end
    if (reset_q && !reset_qq) begin
      assume (rst);
    end
  end

  // Count the draw-list beats owed to the scanner
  // The read master passes on every beat with its ID, and an L2 that keeps the AXI4 read rules
  // sends a beat of ID 1 only for a draw-list burst that the master has taken. A core reset
  // forgets every read in flight.
  logic [8:0] beats_owed_q = '0;
  logic       address_taken;
  logic       list_beat;
  logic       program_beat;

  assign address_taken = gold_ar_valid && scan_ar_ready;
  assign list_beat     = rd_valid && rd_id;
  assign program_beat  = rd_valid && !rd_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_owed_q <= '0;
    end else begin
      beats_owed_q <= beats_owed_q + (address_taken ? 9'(gold_ar_len) + 9'd1 : 9'd0) - 9'(list_beat);
    end
  end

  // Track the frame control and the program side of the read master
  // Stop rises in the cycle after a failed beat, as the frame control registers the read error,
  // and holds until a reset. A program beat comes only while a program load is in flight.
  logic       stop_q         = 1'b0;
  logic       error_q        = 1'b0;
  logic       program_busy_q = 1'b0;
  logic       list_work_q    = 1'b0;
  logic [2:0] since_start_q  = 3'd7;

  always_ff @(posedge clk) begin
    stop_q         <= stop;
    error_q        <= rd_valid && rd_error;
    program_busy_q <= program_busy;
    list_work_q    <= gold_ar_valid || beats_owed_q != '0;
    if (frame_start) begin
      since_start_q <= 3'd0;
    end else if (since_start_q != 3'd7) begin
      since_start_q <= since_start_q + 3'd1;
    end
  end

  always_comb begin
    if (!rst && list_beat) begin
      assume (beats_owed_q != '0);
    end
    if (settled && !reset_q) begin
      if (stop_q) begin
        assume (stop);
      end
      if (!stop_q && stop) begin
        assume (error_q);
      end
      if (program_beat) begin
        assume (program_busy_q);
      end
    end

    // Frame starts come only with the list of the last frame read
    if (frame_start) begin
      assume (beats_owed_q == '0 && !gold_ar_valid);
    end

    // Follow the read master's ready rule and its quiet frame start
    // The master's gate opens in the cycle after a request, a program load waiting or in flight,
    // or a draw-list burst in flight, and its ready follows the gate. No program load is waiting
    // or in flight from a frame start to four cycles after it, because the last frame completed
    // only once every program that it loaded was resident.
    if (MASTER_RULES) begin
      if (scan_ar_ready) begin
        assume (list_work_q || program_busy_q);
      end
      if (QUIET_START && (since_start_q <= 3'd3 || frame_start)) begin
        assume (!program_busy);
      end
    end
  end

  // Note the row that each copy reads
  logic [6:0] gold_row_q   = '0;
  logic [6:0] mutant_row_q = '0;

  always_ff @(posedge clk) begin
    gold_row_q   <= gold.read_row_q;
    mutant_row_q <= mutant.read_row_q;
  end

  // Power both copies up in the same state
  always_comb begin
    if (!settled) begin
      assume (gold.start_q == mutant.start_q);
      assume (gold.active_q == mutant.active_q);
      assume (gold.request_left_q == mutant.request_left_q);
      assume (gold.burst_addr_q == mutant.burst_addr_q);
      assume (gold.ar_valid_q == mutant.ar_valid_q);
      assume (gold.ar_len_q == mutant.ar_len_q);
      assume (gold.rows_free_q == mutant.rows_free_q);
      assume (gold.drop_q == mutant.drop_q);
      assume (gold.write_row_q == mutant.write_row_q);
      assume (gold.rows_ready_q == mutant.rows_ready_q);
      assume (gold.read_row_q == mutant.read_row_q);
      assume (gold.read_left_q == mutant.read_left_q);
      assume (gold.odd_q == mutant.odd_q);
      assume (gold.read_pending_q == mutant.read_pending_q);
      assume (gold.read_single_q == mutant.read_single_q);
      assume (gold.head_valid_q == mutant.head_valid_q);
      assume (gold.head_single_q == mutant.head_single_q);
      assume (gold.head_entry_q == mutant.head_entry_q);
      assume (gold.skid_count_q == mutant.skid_count_q);
      assume (gold.skid_single_q == mutant.skid_single_q);
      assume (gold.skid_entry_q == mutant.skid_entry_q);
      assume (gold.list_done_q == mutant.list_done_q);
      assume (gold_row_q == mutant_row_q);
    end
  end

  // Give both copies the same word for the same row read at the same edge
  always_comb begin
    if (gold.read_pending_q && mutant.read_pending_q && gold_row_q == mutant_row_q) begin
      assume (gold.read_entry == mutant.read_entry);
    end
  end

  // Compare every output in every cycle
  always_comb begin
    if (settled) begin
      assert (gold_ar_valid == mutant_ar_valid);
      assert (gold_ar_addr == mutant_ar_addr);
      assert (gold_ar_len == mutant_ar_len);
      assert (gold_pair_valid == mutant_pair_valid);
      assert (gold_pair_mask == mutant_pair_mask);
      assert (gold_pair_entry == mutant_pair_entry);
      assert (gold_list_done == mutant_list_done);
    end
  end

  // Lemmas
  logic [11:0] rows_held;
  logic        work;
  logic        first_launch;

  assign rows_held = 12'(gold.ar_valid_q ? 9'(gold.ar_len_q) + 9'd1 : 9'd0) + 12'(beats_owed_q)
                   + 12'(gold.rows_ready_q);
  assign work = gold.start_q
              | gold.ar_valid_q
              | (~gold.drop_q & ~stop & (gold.request_left_q != '0))
              | (~gold.drop_q & (gold.rows_free_q != 8'd128))
              | gold.read_pending_q
              | gold.head_valid_q;
  assign first_launch = ~gold.start_q
                      & ~gold.ar_valid_q
                      & ~gold.drop_q
                      & ~stop
                      & (gold.request_left_q != '0)
                      & (gold.rows_free_q == 8'd128);

  always_comb begin
    if (CHECK_LEMMAS && settled) begin
      // Reserve a row for every beat requested, owed or landed
      if (!gold.drop_q) begin
        assert (12'(gold.rows_free_q) + rows_held <= 12'd128);
      end

      // Read the rows left after a drop behind a read in flight or a valid head
      if (gold.drop_q && gold.rows_ready_q != '0) begin
        assert (gold.read_pending_q || gold.head_valid_q);
      end

      // Hold at most three pairs, the skid only behind the head
      assert (3'(gold.head_valid_q) + 3'(gold.skid_count_q) + 3'(gold.read_pending_q) <= 3'd3);
      if (gold.skid_count_q != 2'd0) begin
        assert (gold.head_valid_q);
      end

      // Keep a raised request behind an open gate, and no work behind a closed one
      if (gold.ar_valid_q) begin
        assert (gold.active_q);
      end
      if (!gold.active_q) begin
        assert (!work);
        assert (gold.list_done_q == (gold.read_left_q == '0));
      end

      // Launch with no row reserved only two cycles after a frame start
      if (gold.start_q) begin
        assert (since_start_q == 3'd0 && !reset_q);
        assert (gold.active_q && mutant.active_q);
      end
      if (first_launch) begin
        assert (since_start_q == 3'd1 && !reset_q);
        if (MASTER_RULES && QUIET_START) begin
          assert (!program_busy_q);
        end
      end

      // Keep the copies in step, except a drop that the mutant takes while the gold gate is closed
      assert (gold.start_q == mutant.start_q);
      assert (gold.request_left_q == mutant.request_left_q);
      assert (gold.burst_addr_q == mutant.burst_addr_q);
      assert (gold.ar_valid_q == mutant.ar_valid_q);
      assert (gold.ar_len_q == mutant.ar_len_q);
      assert (gold.rows_free_q == mutant.rows_free_q);
      assert (gold.write_row_q == mutant.write_row_q);
      assert (gold.rows_ready_q == mutant.rows_ready_q);
      assert (gold.read_row_q == mutant.read_row_q);
      assert (gold.read_left_q == mutant.read_left_q);
      assert (gold.odd_q == mutant.odd_q);
      assert (gold.read_pending_q == mutant.read_pending_q);
      assert (gold.head_valid_q == mutant.head_valid_q);
      assert (gold.head_single_q == mutant.head_single_q);
      assert (gold.head_entry_q == mutant.head_entry_q);
      assert (gold.skid_count_q == mutant.skid_count_q);
      assert (gold.list_done_q == mutant.list_done_q);
      assert (gold_row_q == mutant_row_q);
      if (gold.read_pending_q) begin
        assert (gold.read_single_q == mutant.read_single_q);
      end
      if (gold.skid_count_q != 2'd0) begin
        assert (gold.skid_single_q[0] == mutant.skid_single_q[0]);
        assert (gold.skid_entry_q[0] == mutant.skid_entry_q[0]);
      end
      if (gold.skid_count_q == 2'd2) begin
        assert (gold.skid_single_q[1] == mutant.skid_single_q[1]);
        assert (gold.skid_entry_q[1] == mutant.skid_entry_q[1]);
      end
      if (gold.drop_q != mutant.drop_q) begin
        assert (stop && !gold.drop_q && !gold.ar_valid_q && gold.rows_free_q == 8'd128);
        assert (!gold.read_pending_q && !gold.head_valid_q && gold.rows_ready_q == '0 && beats_owed_q == '0);
        assert (gold.list_done_q == (gold.read_left_q == '0));
      end

      // Close the mutant gate alone only in the cycle after the first launch, with the master idle before it
      if (gold.u_gate.enable && !mutant.u_gate.enable && gold.drop_q == mutant.drop_q) begin
        assert (since_start_q == 3'd2 && !list_work_q && !program_busy_q);
        assert (gold.ar_valid_q && beats_owed_q == '0 && gold.rows_ready_q == '0);
        assert (!gold.read_pending_q && !gold.head_valid_q && !gold.drop_q && !stop && !reset_q);
        assert (gold.list_done_q == (gold.read_left_q == '0));
      end
    end
  end

endmodule
