// Clock gate as a flop enable
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // Pass the enable straight through
  // The proof holds CLK at 1 and reads each flop's clock pin as its enable, so GCLK must carry
  // the value that the kit's latch holds at the rising edge, which is ENA | SE of the same cycle.
  assign GCLK = CLK & (ENA | SE);

endmodule
