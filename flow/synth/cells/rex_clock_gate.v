// Synthesis view of the clock gate wrapper: the kit's integrated clock gate
module rex_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output clk_gated
);

  ICGx1_ASAP7_75t_R cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(clk_gated)
  );

endmodule
