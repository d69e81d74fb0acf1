// L2 read master
module pps_axi_master
  import pps_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // L2 port
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  output logic [ADDR_W-1:0] m_axi_araddr,
  output logic [7:0]        m_axi_arlen,
  output logic              m_axi_arid,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,
  input  logic [BEAT_W-1:0] m_axi_rdata,
  input  logic              m_axi_rid,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast,

  // Draw-list reads
  input  logic              scan_ar_valid,
  output logic              scan_ar_ready,
  input  logic [ADDR_W-1:0] scan_ar_addr,
  input  logic [7:0]        scan_ar_len,

  // Program loads
  input  logic              fetch_ar_valid,
  output logic              fetch_ar_ready,
  input  logic [ADDR_W-1:0] fetch_ar_addr,

  // Beats to both readers
  output logic              rd_valid,
  output logic              rd_id,
  output logic [BEAT_W-1:0] rd_data,
  output logic              rd_last,
  output logic              rd_error,
  output logic              read_error
);

  localparam logic [7:0] PROGRAM_LEN = 8'd31;

  logic              gclk;
  logic              active_q;
  logic              rready_q;
  logic              arvalid_q;
  logic [ADDR_W-1:0] araddr_q;
  logic [7:0]        arlen_q;
  logic              arid_q;
  logic              handshake_q;
  logic [5:0]        bursts_q;
  logic              take_fetch;
  logic              take_scan;
  logic              beat_q;
  logic              rid_q;
  logic [BEAT_W-1:0] rdata_q;
  logic [1:0]        rresp_q;
  logic              rlast_q;
  logic              rd_valid_q;
  logic              rd_id_q;
  logic [BEAT_W-1:0] rd_data_q;
  logic              rd_last_q;
  logic              rd_error_q;
  logic              read_error_q;

  // Gate the port registers
  pps_clock_gate u_gate (
    .clk     (clk),
    .enable  (active_q | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Stay open while a request waits or a burst is due
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else begin
      active_q <= fetch_ar_valid | scan_ar_valid | arvalid_q | handshake_q | (bursts_q != '0);
    end
  end

  // Hold rready high out of reset
  always_ff @(posedge clk) begin
    rready_q <= ~rst;
  end

  assign m_axi_rready = rready_q;

  // Give program loads the address channel first
  assign fetch_ar_ready = active_q & ~arvalid_q;
  assign scan_ar_ready  = active_q & ~arvalid_q & ~fetch_ar_valid;
  assign take_fetch     = fetch_ar_valid & fetch_ar_ready;
  assign take_scan      = scan_ar_valid & scan_ar_ready;

  // Hold the request until arready
  // m_axi_arready reaches these two flops through a single gate. Waiting for a registered copy
  // would leave arvalid high for one more edge and send the request twice.
  always_ff @(posedge gclk) begin
    if (rst) begin
      arvalid_q   <= 1'b0;
      handshake_q <= 1'b0;
    end else begin
      arvalid_q   <= arvalid_q ? ~m_axi_arready : (take_fetch | take_scan);
      handshake_q <= arvalid_q & m_axi_arready;
    end
  end

  // Load the request fields
  always_ff @(posedge gclk) begin
    if (take_fetch) begin
      araddr_q <= fetch_ar_addr;
      arlen_q  <= PROGRAM_LEN;
    end else if (take_scan) begin
      araddr_q <= scan_ar_addr;
      arlen_q  <= scan_ar_len;
    end
  end

  // Reset the ID so that it is known after reset
  always_ff @(posedge gclk) begin
    if (rst) begin
      arid_q <= 1'b0;
    end else if (take_fetch | take_scan) begin
      arid_q <= take_scan & ~take_fetch;
    end
  end

  assign m_axi_arvalid = arvalid_q;
  assign m_axi_araddr  = araddr_q;
  assign m_axi_arlen   = arlen_q;
  assign m_axi_arid    = arid_q;

  // Count bursts in flight
  always_ff @(posedge gclk) begin
    if (rst) begin
      bursts_q <= '0;
    end else begin
      bursts_q <= bursts_q + 6'(handshake_q) - 6'(beat_q & rlast_q);
    end
  end

  // Register the beat at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q <= 1'b0;
    end else begin
      beat_q <= m_axi_rvalid & rready_q;
    end
  end

  always_ff @(posedge gclk) begin
    rid_q   <= m_axi_rid;
    rdata_q <= m_axi_rdata;
    rresp_q <= m_axi_rresp;
    rlast_q <= m_axi_rlast;
  end

  // Broadcast the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid_q   <= 1'b0;
      read_error_q <= 1'b0;
    end else begin
      rd_valid_q   <= beat_q;
      read_error_q <= beat_q & (rresp_q != 2'b00);
    end
  end

  always_ff @(posedge gclk) begin
    rd_id_q    <= rid_q;
    rd_data_q  <= rdata_q;
    rd_last_q  <= rlast_q;
    rd_error_q <= rresp_q != 2'b00;
  end

  assign rd_valid   = rd_valid_q;
  assign rd_id      = rd_id_q;
  assign rd_data    = rd_data_q;
  assign rd_last    = rd_last_q;
  assign rd_error   = rd_error_q;
  assign read_error = read_error_q;

endmodule
