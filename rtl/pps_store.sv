// Program store
module pps_store
  import pps_pkg::*;
#(
  parameter int DIR_ENTRIES = 64
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [PORTS-1:0]             fp_req_valid,
  output logic [PORTS-1:0]             fp_req_ready,
  input  logic [PORTS-1:0][SLOT_W-1:0] fp_req_slot,
  input  logic [PORTS-1:0][LINE_W-1:0] fp_req_line,
  output logic [PORTS-1:0]             fp_rsp_valid,
  output logic [PORTS-1:0][BEAT_W-1:0] fp_rsp_data,
  input  logic                         fill_valid,
  input  logic [SLOT_W-1:0]            fill_slot,
  input  logic [LINE_W-1:0]            fill_line,
  input  logic [BEAT_W-1:0]            fill_data,
  output logic [2:0]                   read_count
);

  localparam int BANKS = DIR_ENTRIES / 8;
  localparam int PAIRS = BANKS / 2;

  logic                              gclk;
  logic                              active_q;
  logic                              active_next;
  logic [PORTS-1:0]                  head_valid;
  logic [PORTS-1:0][BANKS-1:0]       head_bank;
  logic [PORTS-1:0][7:0]             head_row;
  logic [PORTS-1:0]                  pop;
  logic [PORTS-1:0]                  queue_busy;
  logic [BANKS-1:0]                  fill_bank;
  logic [7:0]                        fill_row;
  logic                              fill_valid_q;
  logic [BANKS-1:0]                  fill_bank_q;
  logic [7:0]                        fill_row_q;
  logic [BEAT_W-1:0]                 fill_data_q;
  logic [PAIRS-1:0][BEAT_W-1:0]      pair_data_q;
  logic [BANKS-1:0][PORTS-1:0]       want;
  logic [BANKS-1:0][PORTS-1:0]       grant;
  logic [BANKS-1:0][PORTS-1:0]       bank_port;
  logic [BANKS-1:0][BEAT_W-1:0]      bank_data;
  logic [BANKS-1:0]                  bank_busy;
  logic                              xbar_busy;

  // Queue each port's requests
  for (genvar p = 0; p < PORTS; p++) begin : ports
    pps_port_queue #(
      .BANKS(BANKS)
    ) queue (
      .clk       (clk),
      .rst       (rst),
      .req_valid (fp_req_valid[p]),
      .req_ready (fp_req_ready[p]),
      .req_slot  (fp_req_slot[p]),
      .req_line  (fp_req_line[p]),
      .head_valid(head_valid[p]),
      .head_bank (head_bank[p]),
      .head_row  (head_row[p]),
      .pop       (pop[p]),
      .busy      (queue_busy[p])
    );
  end

  // Map the fill beat
  pps_line_map #(
    .BANKS(BANKS)
  ) fill_map (
    .slot(fill_slot),
    .line(fill_line),
    .bank(fill_bank),
    .row (fill_row)
  );

  // Register the fill beat
  // These registers stay on the free clock, because the gate opens only in the
  // cycle after the first beat arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_bank_q <= fill_bank;
      fill_row_q  <= fill_row;
      fill_data_q <= fill_data;
    end
  end

  // Open the gate while work is in flight
  assign active_next = (|queue_busy) | fill_valid | fill_valid_q | (|bank_busy) | xbar_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else begin
      active_q <= active_next;
    end
  end

  pps_clock_gate gate (
    .clk    (clk),
    .enable (active_q | rst),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // Collect the requests for each bank
  for (genvar b = 0; b < BANKS; b++) begin : wants
    for (genvar p = 0; p < PORTS; p++) begin : ports
      assign want[b][p] = head_valid[p] & head_bank[p][b];
    end
  end

  // Share the write data within each pair
  // At most one beat is written in a cycle, so the two banks of a pair can
  // share one register in their channel.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : pairs
    always_ff @(posedge gclk) begin
      if (fill_valid_q & (fill_bank_q[2*pair] | fill_bank_q[2*pair+1])) begin
        pair_data_q[pair] <= fill_data_q;
      end
    end
  end

  // Arbitrate and access each bank
  for (genvar b = 0; b < BANKS; b++) begin : banks
    pps_store_bank bank (
      .clk       (gclk),
      .rst       (rst),
      .fill_hit  (fill_valid_q & fill_bank_q[b]),
      .fill_row  (fill_row_q),
      .write_data(pair_data_q[b/2]),
      .want      (want[b]),
      .want_row  (head_row),
      .grant     (grant[b]),
      .read_port (bank_port[b]),
      .read_data (bank_data[b]),
      .busy      (bank_busy[b])
    );
  end

  // Retire the heads that won their bank
  always_comb begin
    pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      pop = pop | grant[b];
    end
  end

  // Route the read data to the ports
  pps_xbar #(
    .BANKS(BANKS)
  ) xbar (
    .clk      (gclk),
    .rst      (rst),
    .bank_port(bank_port),
    .bank_data(bank_data),
    .rsp_valid(fp_rsp_valid),
    .rsp_data (fp_rsp_data),
    .busy     (xbar_busy)
  );

  // Count the responses
  always_comb begin
    read_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      read_count = read_count + 3'(fp_rsp_valid[p]);
    end
  end

endmodule
