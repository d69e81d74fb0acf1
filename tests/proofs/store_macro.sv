// Program store macro, free read data
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // Left undriven on purpose, so that the proof script turns it into a free value in every cycle
  logic [127:0] read_word;

  // Load the output on every access
  // A read returns the free word, which the miter ties between the two copies only where both
  // read the same row. A write leaves the output undefined in the bench model, so it gets a free
  // word too.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= read_word;
    end
  end

endmodule
