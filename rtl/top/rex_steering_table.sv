// Steering table, 256 entries of {mapped, engine, context, group}, one clock gate per entry
module rex_steering_table
  import rex_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        write,
  input  logic [7:0]  write_index,
  input  logic [11:0] write_data,
  input  logic [7:0]  read_index,
  output logic [11:0] read_data
);

  logic [11:0] entries [256];

  // The reset map goes in through the shared write data, one gate per bit, so that no entry needs a
  // reset gate of its own: during reset every entry's clock gate is open.
  logic [11:0] clear_data;
  logic [11:0] set_data;

  assign clear_data = write_data & {12{rst_n}};
  assign set_data = write_data | {12{!rst_n}};

  for (genvar tag = 0; tag < 256; tag++) begin : g_entry
    // Tag t maps to engine t[2:0], context t[7:3] and group 0 while t[7:3] is below FLOWS
    localparam logic [4:0] RESET_CONTEXT = 5'(tag >> 3);
    localparam logic [2:0] RESET_ENGINE = 3'(tag);
    localparam bit RESET_MAPPED = (tag >> 3) < FLOWS;
    localparam logic [11:0] RESET_ENTRY = RESET_MAPPED ? {1'b1, RESET_ENGINE, 1'b0, RESET_CONTEXT, 2'b00} : 12'd0;

    logic        entry_enable;
    logic        entry_clock;
    logic [11:0] entry_next;
    logic [11:0] entry;

    assign entry_enable = (write & (write_index == 8'(tag))) | !rst_n;

    for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_bit
      assign entry_next[bit_index] = RESET_ENTRY[bit_index] ? set_data[bit_index] : clear_data[bit_index];
    end

    rex_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= entry_next;
    end

    assign entries[tag] = entry;
  end

  // Read: one-hot column select inside every row of 16 entries, then one-hot row select
  logic [15:0]       column_select;
  logic [15:0]       row_select;
  logic [15:0][11:0] row_data;

  always_comb begin
    column_select = 16'd1 << read_index[3:0];
    row_select = 16'd1 << read_index[7:4];
  end

  always_comb begin
    for (int row = 0; row < 16; row++) begin
      row_data[row] = '0;
      for (int column = 0; column < 16; column++) begin
        row_data[row] = row_data[row] | (entries[16 * row + column] & {12{column_select[column]}});
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int row = 0; row < 16; row++) begin
      read_data = read_data | (row_data[row] & {12{row_select[row]}});
    end
  end

endmodule
