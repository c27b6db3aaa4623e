// 32-bit event counter in two gated halves. The carry out of the low half is registered and added
// to the high half a cycle later, so a reader adds the pending carry to the high half.
module rex_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic [STEP_WIDTH-1:0] step,
  input  logic                  clear,
  output logic [15:0]           low,
  output logic                  carry,
  output logic [15:0]           high
);

  logic                  counting;
  logic                  restart;
  logic [STEP_WIDTH-1:0] restart_step;
  logic [16:0]           low_sum;
  logic                  low_enable;
  logic                  high_enable;
  logic                  low_clock;
  logic                  high_clock;

  // Reset and clear share one path into the flops
  assign counting = step != '0;
  assign restart = clear | !rst_n;
  assign restart_step = step & {STEP_WIDTH{rst_n}};
  assign low_sum = {1'b0, low} + 17'(step);
  assign low_enable = counting | restart;
  assign high_enable = carry | restart;

  rex_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_enable),
    .test_enable (test_enable),
    .clk_gated   (low_clock)
  );

  rex_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_enable),
    .test_enable (test_enable),
    .clk_gated   (high_clock)
  );

  // A clear in a counting cycle keeps that cycle's step
  always_ff @(posedge low_clock) begin
    if (restart) begin
      low <= 16'(restart_step);
    end else begin
      low <= low_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    carry <= low_sum[16] & !restart;
  end

  always_ff @(posedge high_clock) begin
    if (restart) begin
      high <= '0;
    end else begin
      high <= high + 16'd1;
    end
  end

endmodule
