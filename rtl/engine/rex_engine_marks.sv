// End marks, one flop per byte of the byte buffer, each row of eight behind its own clock gate
module rex_engine_marks
  import rex_pkg::*;
(
  input  logic       clk,
  input  logic       scan_en,
  input  logic       write,
  input  logic [6:0] write_word,
  input  logic [7:0] write_mask,
  input  logic [7:0] write_marks,
  input  logic [6:0] read_word,
  output logic [7:0] read_marks
);

  localparam int ROWS = FLOWS * REGION_WORDS;

  logic [ROWS-1:0][7:0] mark_q;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic       row_clock;
    logic [7:0] row_q;

    rex_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (write_word == 7'(r))),
      .test_enable (scan_en),
      .clk_gated   (row_clock)
    );

    for (genvar b = 0; b < 8; b++) begin : g_byte
      always_ff @(posedge row_clock) begin
        if (write_mask[b]) begin
          row_q[b] <= write_marks[b];
        end
      end
    end

    assign mark_q[r] = row_q;
  end

  assign read_marks = mark_q[read_word];

endmodule
