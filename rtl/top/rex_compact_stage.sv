// One step of the lane compaction: a valid lane whose shift has bit STEP set moves down by 2**STEP.
// Taking the shift bits from the lowest up never lets two valid lanes meet in one place.
module rex_compact_stage #(
  parameter int STEP = 0
) (
  input  logic [15:0]      in_valid,
  input  logic [15:0][7:0] in_data,
  input  logic [15:0][3:0] in_shift,
  output logic [15:0]      out_valid,
  output logic [15:0][7:0] out_data,
  output logic [15:0][3:0] out_shift
);

  localparam int DISTANCE = 1 << STEP;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic take_upper;
    logic keep_own;

    if (lane + DISTANCE < 16) begin : g_upper
      assign take_upper = in_valid[lane + DISTANCE] & in_shift[lane + DISTANCE][STEP];
      assign out_data[lane] = take_upper ? in_data[lane + DISTANCE] : in_data[lane];
      assign out_shift[lane] = take_upper ? in_shift[lane + DISTANCE] : in_shift[lane];
    end else begin : g_top
      assign take_upper = 1'b0;
      assign out_data[lane] = in_data[lane];
      assign out_shift[lane] = in_shift[lane];
    end

    assign keep_own = in_valid[lane] & !in_shift[lane][STEP];
    assign out_valid[lane] = take_upper | keep_own;
  end

endmodule
