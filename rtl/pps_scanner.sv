// Draw-list scanner
module pps_scanner
  import pps_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Frame
  input  logic                    frame_start,
  input  logic [ADDR_W-1:8]       draw_base,
  input  logic [19:0]             draw_count,
  input  logic                    stop,

  // Draw-list reads
  output logic                    scan_ar_valid,
  input  logic                    scan_ar_ready,
  output logic [ADDR_W-1:0]       scan_ar_addr,
  output logic [7:0]              scan_ar_len,

  // Read beats
  input  logic                    rd_valid,
  input  logic                    rd_id,
  input  logic [BEAT_W-1:0]       rd_data,
  input  logic                    rd_error,

  // Entry pairs to the directory
  output logic                    pair_valid,
  input  logic                    pair_ready,
  output logic [1:0]              pair_mask,
  output logic [1:0][ENTRY_W-1:0] pair_entry,
  output logic                    list_done
);

  localparam logic [7:0] ROWS  = 8'd128;
  localparam logic [4:0] BURST = 5'd16;

  logic                    gclk;
  logic                    active_q;
  logic                    start_q;
  logic [19:0]             frame_beats;

  logic [19:0]             request_left_q;
  logic [ADDR_W-1:8]       burst_addr_q;
  logic                    ar_valid_q;
  logic [3:0]              ar_len_q;
  logic [7:0]              rows_free_q;
  logic [4:0]              burst_beats;
  logic                    launch;
  logic                    accept;

  logic                    drop_q;
  logic                    take;
  logic                    error_beat;
  logic [6:0]              write_row_q;
  logic [7:0]              rows_ready_q;

  logic [6:0]              read_row_q;
  logic [19:0]             read_left_q;
  logic                    odd_q;
  logic                    read_issue;
  logic                    read_pending_q;
  logic                    read_single_q;
  logic [1:0][ENTRY_W-1:0] read_entry;
  logic [2:0]              held_pairs;

  logic                    head_valid_q;
  logic                    head_single_q;
  logic [1:0][ENTRY_W-1:0] head_entry_q;
  logic [1:0]              skid_count_q;
  logic [1:0]              skid_single_q;
  logic [1:0][1:0][ENTRY_W-1:0] skid_entry_q;
  logic                    head_open;
  logic                    skid_take;
  logic                    skid_fill;
  logic                    list_done_q;

  // Gate the scanner registers
  pps_clock_gate u_gate (
    .clk     (clk),
    .enable  (active_q | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Watch for a frame on the free clock
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
    end else begin
      start_q <= frame_start;
    end
  end

  // Stay open while the frame has work
  // The gate must be open in every cycle with a raised request, because the master's accept is
  // seen only in that cycle. Reserved rows cover the bursts in flight and the rows not yet read.
  // After a drop, the rows left are read back to back behind a valid head or a read in flight,
  // and the skid holds pairs only behind a valid head.
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else begin
      active_q <= frame_start
                | start_q
                | ar_valid_q
                | (~drop_q & ~stop & (request_left_q != '0))
                | (~drop_q & (rows_free_q != ROWS))
                | read_pending_q
                | head_valid_q;
    end
  end

  // Round the draw count up to beats
  assign frame_beats = 20'((21'(draw_count) + 21'd1) >> 1);

  // Size the next burst
  assign burst_beats = (request_left_q[19:4] != '0) ? BURST : request_left_q[4:0];

  // Launch a burst only with room for all of its beats
  assign error_beat = rd_valid & rd_id & rd_error;
  assign launch = ~start_q
                & ~ar_valid_q
                & (request_left_q != '0)
                & (rows_free_q >= 8'(burst_beats))
                & ~stop
                & ~drop_q
                & ~error_beat;

  assign accept = ar_valid_q & scan_ar_ready;

  // Withdraw a request that the master has not taken on stop or after an error
  always_ff @(posedge gclk) begin
    if (rst) begin
      ar_valid_q <= 1'b0;
    end else if (stop | drop_q) begin
      ar_valid_q <= 1'b0;
    end else if (launch) begin
      ar_valid_q <= 1'b1;
    end else if (accept) begin
      ar_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (launch) begin
      ar_len_q <= 4'(burst_beats - 5'd1);
    end
  end

  // Step the address by one burst
  always_ff @(posedge gclk) begin
    if (start_q) begin
      burst_addr_q <= draw_base;
    end else if (accept) begin
      burst_addr_q <= burst_addr_q + 1'b1;
    end
  end

  assign scan_ar_valid = ar_valid_q;
  assign scan_ar_addr  = {burst_addr_q, 8'h00};
  assign scan_ar_len   = {4'h0, ar_len_q};

  // Count beats still to request
  always_ff @(posedge gclk) begin
    if (rst) begin
      request_left_q <= '0;
    end else if (start_q) begin
      request_left_q <= frame_beats;
    end else if (launch) begin
      request_left_q <= request_left_q - 20'(burst_beats);
    end
  end

  // Reserve rows at launch and free them at read
  always_ff @(posedge gclk) begin
    if (rst) begin
      rows_free_q <= ROWS;
    end else begin
      rows_free_q <= rows_free_q - (launch ? 8'(burst_beats) : 8'd0) + 8'(read_issue);
    end
  end

  // Drop draw-list beats after stop or an error
  assign take = rd_valid & rd_id & ~rd_error & ~drop_q & ~stop;

  always_ff @(posedge gclk) begin
    if (rst) begin
      drop_q <= 1'b0;
    end else if (stop | error_beat) begin
      drop_q <= 1'b1;
    end
  end

  // Land each beat in its row
  always_ff @(posedge gclk) begin
    if (rst) begin
      write_row_q <= '0;
    end else if (take) begin
      write_row_q <= write_row_q + 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      rows_ready_q <= '0;
    end else begin
      rows_ready_q <= rows_ready_q + 8'(take) - 8'(read_issue);
    end
  end

  pps_lookahead u_lookahead (
    .clk          (gclk),
    .write_enable (take),
    .write_row    (write_row_q),
    .write_entry  (rd_data),
    .read_enable  (read_issue),
    .read_row     (read_row_q),
    .read_entry   (read_entry)
  );

  // Read a row when the output stage has room for it
  // The head, the skid entries and the read in flight together never exceed three pairs,
  // so pair_ready need not reach the read decision.
  assign held_pairs = 3'(head_valid_q) + 3'(skid_count_q) + 3'(read_pending_q);
  assign read_issue = (rows_ready_q != '0) & (held_pairs < 3'd3);

  // Count rows still to read
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_row_q <= '0;
    end else if (read_issue) begin
      read_row_q <= read_row_q + 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_left_q <= '0;
    end else if (start_q) begin
      read_left_q <= frame_beats;
    end else if (read_issue) begin
      read_left_q <= read_left_q - 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      odd_q <= 1'b0;
    end else if (start_q) begin
      odd_q <= draw_count[0];
    end
  end

  // Mark the read in flight and a final odd draw
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_pending_q <= 1'b0;
      read_single_q  <= 1'b0;
    end else begin
      read_pending_q <= read_issue;
      read_single_q  <= odd_q & (read_left_q == 20'd1);
    end
  end

  // Refill the head from the skid, else from the macro
  assign head_open = ~head_valid_q | pair_ready;
  assign skid_take = head_open & (skid_count_q != '0);
  assign skid_fill = read_pending_q & ~(head_open & (skid_count_q == '0));

  always_ff @(posedge gclk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
    end else if (head_open) begin
      head_valid_q <= (skid_count_q != '0) | read_pending_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (head_open && skid_count_q != '0) begin
      head_single_q <= skid_single_q[0];
      head_entry_q  <= skid_entry_q[0];
    end else if (head_open && read_pending_q) begin
      head_single_q <= read_single_q;
      head_entry_q  <= read_entry;
    end
  end

  // Queue stalled pairs behind the head
  always_ff @(posedge gclk) begin
    if (rst) begin
      skid_count_q <= '0;
    end else begin
      skid_count_q <= skid_count_q - 2'(skid_take) + 2'(skid_fill);
    end
  end

  // Shift the skid and land new reads
  // A read lands in the skid only while the skid holds at most one pair, because the
  // head, the skid and the read in flight never exceed three pairs.
  always_ff @(posedge gclk) begin
    if (skid_take && skid_count_q == 2'd2) begin
      skid_single_q[0] <= skid_single_q[1];
      skid_entry_q[0]  <= skid_entry_q[1];
    end else if (skid_fill && skid_count_q == 2'(skid_take)) begin
      skid_single_q[0] <= read_single_q;
      skid_entry_q[0]  <= read_entry;
    end
  end

  always_ff @(posedge gclk) begin
    if (skid_fill && skid_count_q == 2'd1) begin
      skid_single_q[1] <= read_single_q;
      skid_entry_q[1]  <= read_entry;
    end
  end

  assign pair_valid = head_valid_q;
  assign pair_mask  = head_single_q ? 2'b01 : 2'b11;
  assign pair_entry = head_entry_q;

  // Report the frame's list as handed over
  always_ff @(posedge gclk) begin
    if (rst) begin
      list_done_q <= 1'b1;
    end else begin
      list_done_q <= ~start_q
                   & (read_left_q == '0)
                   & ~read_pending_q
                   & ~head_valid_q
                   & (skid_count_q == '0);
    end
  end

  assign list_done = list_done_q;

endmodule
