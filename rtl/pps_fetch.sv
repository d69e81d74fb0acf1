// Program fetch sequencer
module pps_fetch
  import pps_pkg::*;
#(
  parameter int DIR_ENTRIES = 64
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // Allocations from the directory
  input  logic [3:0]               alloc_valid,
  input  logic [3:0][SLOT_W-1:0]   alloc_slot,
  input  logic [3:0][HANDLE_W-1:0] alloc_handle,

  // Frame
  input  logic [ADDR_W-1:9]        prog_base,
  input  logic                     stop,

  // Program loads
  output logic                     fetch_ar_valid,
  input  logic                     fetch_ar_ready,
  output logic [ADDR_W-1:0]        fetch_ar_addr,

  // Read beats
  input  logic                     rd_valid,
  input  logic                     rd_id,
  input  logic [BEAT_W-1:0]        rd_data,
  input  logic                     rd_last,
  input  logic                     rd_error,

  // Store fill
  output logic                     fill_valid,
  output logic [SLOT_W-1:0]        fill_slot,
  output logic [LINE_W-1:0]        fill_line,
  output logic [BEAT_W-1:0]        fill_data,

  // Load completion
  output logic                     load_done_valid,
  output logic [SLOT_W-1:0]        load_done_slot,
  output logic                     fetch_idle
);

  localparam int         LOADS     = 16;
  localparam logic [4:0] LOADS_MAX = 5'd16;
  localparam int         WORD_W    = SLOT_W + HANDLE_W;
  localparam int         ROWS      = DIR_ENTRIES / 4;
  localparam int         ROW_W     = 5;

  logic                     gclk;
  logic                     active_q;
  logic                     fetch_idle_q;

  logic [3:0]               alloc_valid_q;
  logic [3:0][SLOT_W-1:0]   alloc_slot_q;
  logic [3:0][HANDLE_W-1:0] alloc_handle_q;
  logic [2:0]               alloc_count;
  logic [3:0][WORD_W-1:0]   packed_word;

  logic [WORD_W-1:0]        queue_word_q [4][ROWS];
  logic [ROW_W-1:0]         tail_row_q;
  logic [1:0]               tail_bank_q;
  logic [ROW_W-1:0]         head_row_q;
  logic [1:0]               head_bank_q;
  logic [SLOT_W-1:0]        queue_count_q;
  logic [3:0]               bank_write;
  logic [3:0][ROW_W-1:0]    bank_row;
  logic [3:0][WORD_W-1:0]   bank_word;
  logic [3:0][WORD_W-1:0]   bank_head;
  logic [WORD_W-1:0]        head_word;
  logic [2:0]               tail_sum;
  logic [2:0]               head_sum;

  logic                     ar_valid_q;
  logic [ADDR_W-1:9]        ar_block_q;
  logic [SLOT_W-1:0]        ar_slot_q;
  logic                     launch;
  logic                     accept;

  logic [SLOT_W-1:0]        loads_slot_q [LOADS];
  logic [4:0]               loads_q;
  logic [4:0]               push_index;
  logic                     beat;
  logic                     load_end;
  logic                     error_beat;
  logic                     drop_q;
  logic [LINE_W-1:0]        line_q;
  logic                     load_done_valid_q;
  logic [SLOT_W-1:0]        load_done_slot_q;

  // Step a queue row around the ring
  function automatic logic [ROW_W-1:0] next_row(input logic [ROW_W-1:0] row, input logic carry);
    logic [ROW_W-1:0] sum;
    sum = row + ROW_W'(carry);
    return (sum == ROW_W'(ROWS)) ? '0 : sum;
  endfunction

  // Gate the queue and load registers
  pps_clock_gate u_gate (
    .clk     (clk),
    .enable  (active_q | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Watch allocations on the free clock
  // The directory gives no notice of an allocation, so this stage runs ungated and the
  // queue takes its contents one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid_q <= '0;
    end else begin
      alloc_valid_q <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid != '0) begin
      alloc_slot_q   <= alloc_slot;
      alloc_handle_q <= alloc_handle;
    end
  end

  // Stay open while allocations, queued slots or loads remain
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else begin
      active_q <= (alloc_valid != '0)
                | (alloc_valid_q != '0)
                | ((queue_count_q != '0) & ~stop & ~drop_q)
                | ar_valid_q
                | (loads_q != '0);
    end
  end

  // Pack allocations in position order
  always_comb begin
    alloc_count = '0;
    packed_word = '0;
    for (int position = 0; position < 4; position++) begin
      if (alloc_valid_q[position]) begin
        packed_word[alloc_count[1:0]] = {alloc_slot_q[position], alloc_handle_q[position]};
        alloc_count                   = alloc_count + 3'd1;
      end
    end
  end

  // Write them at the tail, one per bank
  // Entry n sits in bank n mod 4, so four consecutive entries never share a bank and each
  // flop takes a single write port.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] lane;

    assign lane             = 2'(bank) - tail_bank_q;
    assign bank_write[bank] = 3'(lane) < alloc_count;
    assign bank_row[bank]   = next_row(tail_row_q, lane > ~tail_bank_q);
    assign bank_word[bank]  = packed_word[lane];

    always_ff @(posedge gclk) begin
      for (int row = 0; row < ROWS; row++) begin
        if (bank_write[bank] && bank_row[bank] == ROW_W'(row)) begin
          queue_word_q[bank][row] <= bank_word[bank];
        end
      end
    end

    always_comb begin
      bank_head[bank] = '0;
      for (int row = 0; row < ROWS; row++) begin
        bank_head[bank] |= {WORD_W{head_row_q == ROW_W'(row)}} & queue_word_q[bank][row];
      end
    end
  end

  assign head_word = bank_head[head_bank_q];

  // Advance the tail and the head
  assign tail_sum = 3'(tail_bank_q) + alloc_count;
  assign head_sum = 3'(head_bank_q) + 3'(launch);

  always_ff @(posedge gclk) begin
    if (rst) begin
      tail_row_q    <= '0;
      tail_bank_q   <= '0;
      head_row_q    <= '0;
      head_bank_q   <= '0;
      queue_count_q <= '0;
    end else begin
      tail_row_q    <= next_row(tail_row_q, tail_sum[2]);
      tail_bank_q   <= tail_sum[1:0];
      head_row_q    <= next_row(head_row_q, head_sum[2]);
      head_bank_q   <= head_sum[1:0];
      queue_count_q <= queue_count_q + SLOT_W'(alloc_count) - SLOT_W'(launch);
    end
  end

  // Issue the head slot's load
  assign error_beat = rd_valid & ~rd_id & rd_error;
  assign launch     = ~ar_valid_q
                    & (queue_count_q != '0)
                    & (loads_q < LOADS_MAX)
                    & ~stop
                    & ~drop_q
                    & ~error_beat;
  assign accept     = ar_valid_q & fetch_ar_ready;

  // Withdraw a request that the master has not taken on stop or after an error, so that no
  // read starts after them.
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
      ar_block_q <= prog_base + (ADDR_W - 9)'(head_word[HANDLE_W-1:0]);
      ar_slot_q  <= head_word[WORD_W-1:HANDLE_W];
    end
  end

  assign fetch_ar_valid = ar_valid_q;
  assign fetch_ar_addr  = {ar_block_q, 9'h000};

  // Track loads in flight in issue order
  assign beat       = rd_valid & ~rd_id;
  assign load_end   = beat & rd_last;
  assign push_index = loads_q - 5'(load_end);

  always_ff @(posedge gclk) begin
    if (rst) begin
      loads_q <= '0;
    end else begin
      loads_q <= loads_q + 5'(accept) - 5'(load_end);
    end
  end

  always_ff @(posedge gclk) begin
    for (int index = 0; index < LOADS; index++) begin
      if (accept && push_index == 5'(index)) begin
        loads_slot_q[index] <= ar_slot_q;
      end else if (load_end && index < LOADS - 1) begin
        loads_slot_q[index] <= loads_slot_q[index + 1];
      end
    end
  end

  // Count beats within the load
  always_ff @(posedge gclk) begin
    if (rst) begin
      line_q <= '0;
    end else if (beat) begin
      line_q <= line_q + 1'b1;
    end
  end

  // Drop program beats after an error
  always_ff @(posedge gclk) begin
    if (rst) begin
      drop_q <= 1'b0;
    end else if (error_beat) begin
      drop_q <= 1'b1;
    end
  end

  // Pass each beat to the store as it arrives
  assign fill_valid = beat & ~rd_error & ~drop_q;
  assign fill_slot  = loads_slot_q[0];
  assign fill_line  = line_q;
  assign fill_data  = rd_data;

  // Report the load after its last beat
  always_ff @(posedge gclk) begin
    if (rst) begin
      load_done_valid_q <= 1'b0;
    end else begin
      load_done_valid_q <= fill_valid & rd_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (load_end) begin
      load_done_slot_q <= loads_slot_q[0];
    end
  end

  assign load_done_valid = load_done_valid_q;
  assign load_done_slot  = load_done_slot_q;

  // Report idle when nothing is queued or in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_idle_q <= 1'b1;
    end else begin
      fetch_idle_q <= (alloc_valid == '0)
                    & (alloc_valid_q == '0)
                    & (queue_count_q == '0)
                    & ~ar_valid_q
                    & (loads_q == '0);
    end
  end

  assign fetch_idle = fetch_idle_q;

endmodule
