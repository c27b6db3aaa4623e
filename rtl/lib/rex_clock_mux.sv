// Clock select between the functional and the test clock; test_mode is static in each mode
module rex_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? clk_test : clk_functional;

endmodule
