// Scanner gate rule
module scanner_gate
  import pps_pkg::*;
#(
  parameter bit CHECK_LEMMAS = 1'b1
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

  input  logic                    pair_ready
);

  logic                    scan_ar_valid;
  logic [ADDR_W-1:0]       scan_ar_addr;
  logic [7:0]              scan_ar_len;
  logic                    pair_valid;
  logic [1:0]              pair_mask;
  logic [1:0][ENTRY_W-1:0] pair_entry;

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

  // Keep stop until a reset, as the frame control does
  logic stop_q = 1'b0;

  always_ff @(posedge clk) begin
    stop_q <= stop;
  end

  always_comb begin
    if (settled && stop_q && !reset_q) begin
      assume (stop);
    end
  end

  // Count the draw-list beats owed by the L2 side
  // A beat of ID 1 comes only for a request that the read master has taken, and a core reset
  // forgets every read in flight.
  logic [8:0] beats_owed_q = '0;
  logic       address_taken;
  logic       beat_seen;

  assign address_taken = scan_ar_valid && scan_ar_ready;
  assign beat_seen     = rd_valid && rd_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_owed_q <= '0;
    end else begin
      beats_owed_q <= beats_owed_q + (address_taken ? 9'(scan_ar_len) + 9'd1 : 9'd0) - 9'(beat_seen);
    end
  end

  always_comb begin
    if (!rst && beat_seen) begin
      assume (beats_owed_q != '0);
    end
  end

  // Follow the gate enable as the kit's latch passes it to the rising edge
  logic gate_enable;
  logic enable_q      = 1'b0;
  logic frame_start_q = 1'b0;

  assign gate_enable = scanner.active_q | rst;

  always_ff @(posedge clk) begin
    enable_q      <= gate_enable;
    frame_start_q <= frame_start;
  end

  // Open the gate again only after a frame start
  always_comb begin
    if (settled && !rst && !enable_q && gate_enable) begin
      assert (frame_start_q);
    end
  end

  // Lemmas
  logic [11:0] rows_held;
  logic       work;

  assign rows_held = 12'(scanner.ar_valid_q ? 9'(scanner.ar_len_q) + 9'd1 : 9'd0) + 12'(beats_owed_q)
                   + 12'(scanner.rows_ready_q);
  assign work = scanner.start_q
              | scanner.ar_valid_q
              | (~scanner.drop_q & ~stop & (scanner.request_left_q != '0))
              | (~scanner.drop_q & (scanner.rows_free_q != 8'd128))
              | scanner.read_pending_q
              | scanner.head_valid_q;

  always_comb begin
    if (CHECK_LEMMAS && settled && !rst) begin
      // Reserve a row for every beat requested, owed or landed
      if (!scanner.drop_q) begin
        assert (12'(scanner.rows_free_q) + rows_held <= 12'd128);
      end

      // Read the rows left after a drop behind a read in flight or a valid head
      if (scanner.drop_q && scanner.rows_ready_q != '0) begin
        assert (scanner.read_pending_q || scanner.head_valid_q);
      end

      // Hold at most three pairs, the skid only behind the head
      assert (3'(scanner.head_valid_q) + 3'(scanner.skid_count_q) + 3'(scanner.read_pending_q) <= 3'd3);
      if (scanner.skid_count_q != 2'd0) begin
        assert (scanner.head_valid_q);
      end

      // Keep a raised request behind an open gate
      if (scanner.ar_valid_q) begin
        assert (scanner.active_q);
      end

      // Leave no work behind a closed gate
      if (!scanner.active_q) begin
        assert (!work);
      end
    end
  end

endmodule
