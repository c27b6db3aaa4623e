// Four-record buffer of one engine in the merger, one clock gate per entry
module rex_record_buffer
  import rex_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RECORD_WIDTH-1:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    read,
  output logic                    filled,
  output logic [RECORD_WIDTH-1:0] head
);

  // Context bits at and above CONTEXT_WIDTH are always 0, so they are not stored
  localparam int STORED_WIDTH = RECORD_CONTEXT + CONTEXT_WIDTH;

  logic [2:0]              write_pointer;
  logic [2:0]              read_pointer;
  logic [STORED_WIDTH-1:0] entries [MATCH_CREDITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  for (genvar slot = 0; slot < MATCH_CREDITS; slot++) begin : g_entry
    logic                    entry_enable;
    logic                    entry_clock;
    logic [STORED_WIDTH-1:0] entry;

    assign entry_enable = (write & (write_pointer[1:0] == 2'(slot))) | !rst_n;

    rex_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= write_data[STORED_WIDTH-1:0];
    end

    assign entries[slot] = entry;
  end

  assign filled = write_pointer != read_pointer;
  assign head = RECORD_WIDTH'(entries[read_pointer[1:0]]);

endmodule
