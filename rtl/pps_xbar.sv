// Fetch port crossbar
module pps_xbar
  import pps_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [BANKS-1:0][PORTS-1:0]  bank_port,
  input  logic [BANKS-1:0][BEAT_W-1:0] bank_data,
  output logic [PORTS-1:0]             rsp_valid,
  output logic [PORTS-1:0][BEAT_W-1:0] rsp_data,
  output logic                         busy
);

  localparam int PAIRS = BANKS / 2;

  logic [BANKS-1:0][PORTS-1:0]  stage_port;
  logic [BANKS-1:0][BEAT_W-1:0] stage_data;
  logic [PORTS-1:0]             valid_next;
  logic [PORTS-1:0][BEAT_W-1:0] data_next;
  logic [PORTS-1:0]             rsp_valid_q;
  logic [PORTS-1:0][BEAT_W-1:0] rsp_data_q;

  // Register both banks of a pair in their channel
  for (genvar pair = 0; pair < PAIRS; pair++) begin : pairs
    logic [1:0][PORTS-1:0]  port_q;
    logic [1:0][BEAT_W-1:0] data_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        port_q <= '0;
      end else begin
        port_q <= bank_port[2*pair+1:2*pair];
      end
    end

    always_ff @(posedge clk) begin
      data_q <= bank_data[2*pair+1:2*pair];
    end

    assign stage_port[2*pair+1:2*pair] = port_q;
    assign stage_data[2*pair+1:2*pair] = data_q;
  end

  // Merge the banks into each port
  for (genvar p = 0; p < PORTS; p++) begin : merge
    logic [BANKS-1:0]             hit;
    logic [BANKS-1:0][BEAT_W-1:0] term;
    logic [BEAT_W-1:0]            merged;

    for (genvar b = 0; b < BANKS; b++) begin : terms
      assign hit[b]  = stage_port[b][p];
      assign term[b] = stage_data[b] & {BEAT_W{stage_port[b][p]}};
    end

    always_comb begin
      merged = '0;
      for (int b = 0; b < BANKS; b++) begin
        merged = merged | term[b];
      end
    end

    assign valid_next[p] = |hit;
    assign data_next[p]  = merged;
  end

  // Register each port's output
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid_q <= '0;
    end else begin
      rsp_valid_q <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_q <= data_next;
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_data  = rsp_data_q;
  assign busy      = (|stage_port) | (|rsp_valid_q);

endmodule
