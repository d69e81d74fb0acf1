// Lookahead register file wrapper
module pps_sram_lookahead (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data
);

  // Write whole words
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_row),
    .raddr_in  (read_row),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
