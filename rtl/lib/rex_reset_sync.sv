// Reset synchronizer: asynchronous assertion, synchronous release.
// rst_n_hold asserts as soon as rst_n_in falls and is meant only to hold ports low. rst_n is the same
// signal one flop later, so it asserts and releases on a clock edge; every synchronous reset of the
// domain uses it, because an asynchronous edge would reach the flops of a wide register at different
// times around a clock edge. test_mode holds both outputs inactive and lets scan control the flops.
module rex_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_hold,
  output logic rst_n
);

  logic clear_n;
  logic meta;
  logic released;
  logic timed;

  assign clear_n = rst_n_in | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  always_ff @(posedge clk) begin
    timed <= released;
  end

  assign rst_n_hold = released | test_mode;
  assign rst_n = timed | test_mode;

endmodule
