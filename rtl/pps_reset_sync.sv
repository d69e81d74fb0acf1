// Reset synchronizer
module pps_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta_q;
  logic sync_q;

  // Sample the pin twice
  // Neither flop has an asynchronous clear, so a reset edge reaches the logic only on a clock edge.
  always_ff @(posedge clk) begin
    meta_q <= ~rst_n;
    sync_q <= meta_q;
  end

  assign rst = sync_q;

endmodule
