// Clock gate wrapper
module pps_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // Keep the kit's latch-based gate
  ICGx2_ASAP7_75t_L gate (
    .CLK (clk),
    .ENA (enable),
    .SE  (scan_en),
    .GCLK(gclk)
  );

endmodule
