// Lookahead macro, free read data
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  // Left undriven on purpose, so that the proof script turns it into a free value in every cycle
  logic [63:0] read_word;

  // Return the free word
  // The entries carry no draw count, so nothing that is written needs to be kept.
  assign rdata_out = read_word;

endmodule
