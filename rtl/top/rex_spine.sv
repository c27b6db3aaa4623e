// Spine registers between the top's units and the engines. Every beat, enable and table access leaves
// through a first stage beside the hub, which feeds the engines of the western columns directly. A
// second stage in the spine, just west of the first eastern column, registers the first stage's outputs
// again for the engines east of it, so each broadcast bit runs east only, along one track. The input
// credits and idle flags come back through one register, the table reads through a register chain
// along each row, and each engine's reset takes one more register of its own beside that engine.
module rex_spine
  import rex_pkg::*;
#(
  // Engines in the south row of the floorplan; the rest stand in the north row
  parameter int SOUTH_ROW = 5,
  // First column, counted from the west in each row, whose engines take the second stage
  parameter int EAST_COLUMN = 2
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

  // Engine ports of one engine each
  output logic [ENGINES-1:0]                   engine_rst_n,
  output logic [ENGINES-1:0]                   in_valid,
  input  logic [ENGINES-1:0]                   in_credit,
  output logic [ENGINES-1:0]                   cfg_enable,
  input  logic [ENGINES-1:0]                   cfg_idle,
  output logic [ENGINES-1:0]                   cfg_request,
  input  logic [ENGINES-1:0]                   cfg_ack,
  input  logic [ENGINES-1:0][63:0]             cfg_read_data,

  // Shared engine ports of the western columns, from the first stage
  output logic [CONTEXT_WIDTH-1:0]             west_in_context,
  output logic [1:0]                           west_in_group,
  output logic [4:0]                           west_in_count,
  output logic                                 west_in_last,
  output logic [127:0]                         west_in_data,
  output logic                                 west_cfg_write,
  output logic [3:0]                           west_cfg_table,
  output logic [7:0]                           west_cfg_index,
  output logic [63:0]                          west_cfg_write_data,

  // Shared engine ports of the eastern columns, from the second stage
  output logic [CONTEXT_WIDTH-1:0]             east_in_context,
  output logic [1:0]                           east_in_group,
  output logic [4:0]                           east_in_count,
  output logic                                 east_in_last,
  output logic [127:0]                         east_in_data,
  output logic                                 east_cfg_write,
  output logic [3:0]                           east_cfg_table,
  output logic [7:0]                           east_cfg_index,
  output logic [63:0]                          east_cfg_write_data
);

  // Engines served by the second stage
  function automatic logic [ENGINES-1:0] east_engines();
    for (int engine = 0; engine < ENGINES; engine++) begin
      east_engines[engine] = (engine < SOUTH_ROW ? engine : engine - SOUTH_ROW) >= EAST_COLUMN;
    end
  endfunction

  localparam logic [ENGINES-1:0] EAST = east_engines();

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

  // Stage registers. Their names are kept through synthesis, because the placement finds each stage
  // by name (u_spine.west_* and u_spine.east_*).
  (* keep *) logic [ENGINES-1:0]       west_valid;
  (* keep *) logic [ENGINES-1:0]       west_enable;
  (* keep *) logic [ENGINES-1:0]       west_request;
  (* keep *) logic [CONTEXT_WIDTH-1:0] west_context;
  (* keep *) logic [1:0]               west_group;
  (* keep *) logic [4:0]               west_count;
  (* keep *) logic                     west_last;
  (* keep *) logic [127:0]             west_data;
  (* keep *) logic                     west_write;
  (* keep *) logic [3:0]               west_table;
  (* keep *) logic [7:0]               west_index;
  (* keep *) logic [63:0]              west_write_data;

  (* keep *) logic [ENGINES-1:0]       east_valid;
  (* keep *) logic [ENGINES-1:0]       east_enable;
  (* keep *) logic [ENGINES-1:0]       east_request;
  (* keep *) logic [CONTEXT_WIDTH-1:0] east_context;
  (* keep *) logic [1:0]               east_group;
  (* keep *) logic [4:0]               east_count;
  (* keep *) logic                     east_last;
  (* keep *) logic [127:0]             east_data;
  (* keep *) logic                     east_write;
  (* keep *) logic [3:0]               east_table;
  (* keep *) logic [7:0]               east_index;
  (* keep *) logic [63:0]              east_write_data;

  // First stage, beside the hub
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_valid <= '0;
      west_enable <= '0;
      west_request <= '0;
    end else begin
      west_valid <= send_valid;
      west_enable <= send_enable;
      west_request <= table_request;
    end
  end

  always_ff @(posedge clk) begin
    west_context <= send_context;
    west_group <= send_group;
    west_count <= send_count;
    west_last <= send_last;
    west_data <= send_data;
    west_write <= table_write;
    west_table <= table_number;
    west_index <= table_index;
    west_write_data <= table_write_data;
  end

  // Second stage, fed from the first. A beat, an enable change and a table access reach an eastern
  // engine one cycle later than a western one, and in the same order.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_valid <= '0;
      east_enable <= '0;
      east_request <= '0;
    end else begin
      east_valid <= west_valid & EAST;
      east_enable <= west_enable & EAST;
      east_request <= west_request & EAST;
    end
  end

  always_ff @(posedge clk) begin
    east_context <= west_context;
    east_group <= west_group;
    east_count <= west_count;
    east_last <= west_last;
    east_data <= west_data;
    east_write <= west_write;
    east_table <= west_table;
    east_index <= west_index;
    east_write_data <= west_write_data;
  end

  // Toward the engines, each engine from the stage that serves it
  assign in_valid = (west_valid & ~EAST) | east_valid;
  assign cfg_enable = (west_enable & ~EAST) | east_enable;
  assign cfg_request = (west_request & ~EAST) | east_request;

  assign west_in_context = west_context;
  assign west_in_group = west_group;
  assign west_in_count = west_count;
  assign west_in_last = west_last;
  assign west_in_data = west_data;
  assign west_cfg_write = west_write;
  assign west_cfg_table = west_table;
  assign west_cfg_index = west_index;
  assign west_cfg_write_data = west_write_data;

  assign east_in_context = east_context;
  assign east_in_group = east_group;
  assign east_in_count = east_count;
  assign east_in_last = east_last;
  assign east_in_data = east_data;
  assign east_cfg_write = east_write;
  assign east_cfg_table = east_table;
  assign east_cfg_index = east_index;
  assign east_cfg_write_data = east_write_data;

  // Toward the top's units
  // Credits and idle flags return in one segment, because each is a single wire from one engine.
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
