// Store bank arbitration
module pps_store_bank
  import pps_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       fill_hit,
  input  logic [7:0]                 fill_row,
  input  logic [BEAT_W-1:0]          write_data,
  input  logic [PORTS-1:0]           want,
  input  logic [PORTS-1:0][7:0]      want_row,
  output logic [PORTS-1:0]           grant,
  output logic [PORTS-1:0]           read_port,
  output logic [BEAT_W-1:0]          read_data,
  output logic                       busy
);

  logic [PORTS-1:0] last_q;
  logic [PORTS-1:0] blocked;
  logic [7:0]       grant_row;
  logic             access;
  logic             ce_q;
  logic             we_q;
  logic [7:0]       addr_q;
  logic [PORTS-1:0] port_q;
  logic [PORTS-1:0] read_port_q;

  // Block ports that rank ahead after the last winner
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      blocked[p] = 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        for (int l = 0; l < PORTS; l++) begin
          if ((q + 2 * PORTS - l - 1) % PORTS < (p + 2 * PORTS - l - 1) % PORTS) begin
            blocked[p] = blocked[p] | (last_q[l] & want[q]);
          end
        end
      end
    end
  end

  // Give the bank to the fill or to one port
  assign grant = want & ~blocked & {PORTS{~fill_hit}};

  // Select the winner's row
  always_comb begin
    grant_row = '0;
    for (int p = 0; p < PORTS; p++) begin
      grant_row = grant_row | (want_row[p] & {8{grant[p]}});
    end
  end

  assign access = fill_hit | (|want);

  // Register the bank access
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q   <= 1'b0;
      we_q   <= 1'b0;
      port_q <= '0;
    end else begin
      ce_q   <= access;
      we_q   <= fill_hit;
      port_q <= grant;
    end
  end

  // Hold the address while idle
  always_ff @(posedge clk) begin
    if (access) begin
      addr_q <= fill_hit ? fill_row : grant_row;
    end
  end

  // Rotate the port priority
  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= PORTS'(1) << (PORTS - 1);
    end else if (|grant) begin
      last_q <= grant;
    end
  end

  // Access the macro
  pps_sram_store sram (
    .clk  (clk),
    .ce   (ce_q),
    .we   (we_q),
    .addr (addr_q),
    .wdata(write_data),
    .rdata(read_data)
  );

  // Follow the read data out of the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      read_port_q <= '0;
    end else begin
      read_port_q <= port_q;
    end
  end

  assign read_port = read_port_q;
  assign busy      = ce_q | (|read_port_q);

endmodule
