// Flop clock pin as an enable
(* techmap_celltype = "$dff" *)
module clock_enable_dff #(
  parameter WIDTH        = 1,
  parameter CLK_POLARITY = 1
) (
  input              CLK,
  input  [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);

  wire _TECHMAP_FAIL_ = CLK_POLARITY != 1;

  \$ff #(
    .WIDTH(WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D(CLK ? D : Q),
    .Q(Q)
  );

endmodule

(* techmap_celltype = "$sdff" *)
module clock_enable_sdff #(
  parameter WIDTH         = 1,
  parameter CLK_POLARITY  = 1,
  parameter SRST_POLARITY = 1,
  parameter SRST_VALUE    = 0
) (
  input              CLK,
  input              SRST,
  input  [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);

  wire _TECHMAP_FAIL_ = CLK_POLARITY != 1;

  \$ff #(
    .WIDTH(WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D(CLK ? ((SRST == SRST_POLARITY) ? SRST_VALUE[WIDTH-1:0] : D) : Q),
    .Q(Q)
  );

endmodule
