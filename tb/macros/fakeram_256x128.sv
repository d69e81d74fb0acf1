// Program store macro model
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Write or read one word
  // A write replaces the word and leaves rd_out undefined (all X), so that a
  // design that uses read data from a write cycle fails in four-state simulation.
  // With ce_in low, rd_out holds its last value.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out          <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
