// Two-entry skid buffer with a registered ready.
// The downstream side is driven straight from the main register. A transfer that arrives while the
// main register is held goes to the skid register, and ready falls until the skid register drains,
// so the upstream ready never depends on the downstream ready in the same cycle. Each data register
// loads whenever its entry is free, so in_valid reaches only the occupancy flops.
module rex_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready;
  logic             accept;
  logic             main_free;
  logic             skid_valid_next;

  assign accept = in_valid & ready;
  assign main_free = !main_valid | out_ready;
  assign skid_valid_next = !main_free & (skid_valid | accept);

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      ready <= !skid_valid_next;
    end
  end

  // Data
  // Neither enable uses in_valid. At the ingress pins it could not drive the enables of all the data
  // flops within its input budget.
  always_ff @(posedge clk) begin
    if (main_free) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  assign in_ready = ready;
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
