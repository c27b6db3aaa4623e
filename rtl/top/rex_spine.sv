// Spine stage halfway between the hub and the engines. The beats, enables and table accesses pass one
// register here on their way out, and the input credits and idle flags on their way back. The table
// read data and acknowledges come back through a chain of registers, one beside each engine. Each
// engine's reset takes one more register of its own, which is placed beside that engine.
module rex_spine
  import rex_pkg::*;
#(
  // Engines in the south row of the floorplan; the rest stand in the north row
  parameter int SOUTH_ROW = 5
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Beats and enables from the hub
  input  logic [ENGINES-1:0]                   send_valid,
  input  logic [CONTEXT_WIDTH-1:0]             send_context,
  input  logic [1:0]                           send_group,
  input  logic [4:0]                           send_count,
  input  logic                                 send_last,
  input  logic [127:0]                         send_data,
  input  logic [ENGINES-1:0]                   send_enable,
  output logic [ENGINES-1:0]                   credit_return,

  // Table access from the register block
  input  logic [ENGINES-1:0]                   table_request,
  input  logic                                 table_write,
  input  logic [3:0]                           table_number,
  input  logic [7:0]                           table_index,
  input  logic [63:0]                          table_write_data,
  output logic                                 table_ack,
  output logic [63:0]                          table_read_data,
  output logic [ENGINES-1:0]                   engine_idle,

  // Engine ports
  output logic [ENGINES-1:0]                   engine_rst_n,
  output logic [ENGINES-1:0]                   in_valid,
  output logic [CONTEXT_WIDTH-1:0]             in_context,
  output logic [1:0]                           in_group,
  output logic [4:0]                           in_count,
  output logic                                 in_last,
  output logic [127:0]                         in_data,
  input  logic [ENGINES-1:0]                   in_credit,
  output logic [ENGINES-1:0]                   cfg_enable,
  input  logic [ENGINES-1:0]                   cfg_idle,
  output logic [ENGINES-1:0]                   cfg_request,
  output logic                                 cfg_write,
  output logic [3:0]                           cfg_table,
  output logic [7:0]                           cfg_index,
  output logic [63:0]                          cfg_write_data,
  input  logic [ENGINES-1:0]                   cfg_ack,
  input  logic [ENGINES-1:0][63:0]             cfg_read_data
);

  logic reset_n;

  // Local copy of the timed reset. It is kept apart from the equal registers of the other units, so
  // that each unit's reset tree starts at its own register.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Engine resets, one register beside each engine, kept apart although they hold equal values
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine_reset
    (* keep *)
    always_ff @(posedge clk) begin
      engine_rst_n[engine] <= reset_n;
    end
  end

  // Toward the engines
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= '0;
      cfg_enable <= '0;
      cfg_request <= '0;
    end else begin
      in_valid <= send_valid;
      cfg_enable <= send_enable;
      cfg_request <= table_request;
    end
  end

  always_ff @(posedge clk) begin
    in_context <= send_context;
    in_group <= send_group;
    in_count <= send_count;
    in_last <= send_last;
    in_data <= send_data;
    cfg_write <= table_write;
    cfg_table <= table_number;
    cfg_index <= table_index;
    cfg_write_data <= table_write_data;
  end

  // Toward the top's units
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= '0;
      engine_idle <= '0;
    end else begin
      credit_return <= in_credit;
      engine_idle <= cfg_idle;
    end
  end

  // Table read data and acknowledges
  // An engine's read data is zero in every cycle but that of its acknowledge, so OR-ing is enough to
  // combine them. They are combined along each row of engines rather than at this stage: each engine
  // has one register of its own, which ORs the engine's read data and acknowledge into what comes from
  // the next engine east in its row, so only 64 read wires run along the spine between two engines of
  // a row. Engines 0 to SOUTH_ROW-1 form the south row, from west to east, and the rest the north row.
  // The two row ends meet in the last register, at the west end of the spine.
  logic [ENGINES-1:0][63:0] read_chain;
  logic [ENGINES-1:0]       ack_chain;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_read
    localparam bit ROW_END = engine == SOUTH_ROW - 1 || engine == ENGINES - 1;
    logic [63:0] read_east;
    logic        ack_east;

    if (ROW_END) begin : g_end
      assign read_east = '0;
      assign ack_east = 1'b0;
    end else begin : g_link
      assign read_east = read_chain[engine + 1];
      assign ack_east = ack_chain[engine + 1];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ack_chain[engine] <= 1'b0;
      end else begin
        ack_chain[engine] <= cfg_ack[engine] | ack_east;
      end
    end

    always_ff @(posedge clk) begin
      read_chain[engine] <= cfg_read_data[engine] | read_east;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_ack <= 1'b0;
    end else begin
      table_ack <= ack_chain[0] | ack_chain[SOUTH_ROW];
    end
  end

  always_ff @(posedge clk) begin
    table_read_data <= read_chain[0] | read_chain[SOUTH_ROW];
  end

endmodule
