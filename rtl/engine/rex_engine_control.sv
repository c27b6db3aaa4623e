// Engine control: enable and drain sequence, start states, cache fill and the configuration endpoint.
// A disabled engine drains: it writes the beats it already holds, takes every complete step, then discards
// the bytes that form no step and reports idle. Enabling returns every flow to a message start and reads
// the four start-state words into the cache before the first step. Table accesses use the first read
// port's bank path and the label unit's map path, and are acknowledged a fixed number of cycles later.
module rex_engine_control
  import rex_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Configuration port (registered)
  input  logic                               enable,
  input  logic                               request,
  input  logic                               write,
  input  logic [3:0]                         table_number,
  input  logic [7:0]                         index,
  input  logic [63:0]                        write_data,
  output logic                               ack,
  output logic [63:0]                        read_data,
  output logic                               idle,

  // Mode
  output logic                               run,
  output logic                               writer_allow,
  output logic                               restart,
  output logic                               discard,
  input  logic [CREDIT_WIDTH-1:0]            held,
  input  logic                               beat_done,
  input  logic                               any_loaded,
  input  logic                               any_ready,
  input  logic                               slots_empty,
  input  logic                               match_empty,

  // Bank path of read port 0
  output logic                               aux_valid,
  output logic                               aux_write,
  output logic [7:0]                         aux_bank,
  output logic [7:0]                         aux_address,
  output logic [63:0]                        aux_data,
  input  logic [63:0]                        port_word,
  input  logic                               port_word_aux,

  // Cache fill
  output logic                               fill,
  output logic [1:0]                         fill_group,

  // Class maps
  output logic                               map_valid,
  output logic                               map_write,
  output logic                               map_second,
  output logic [7:0]                         map_index,
  output logic [31:0]                        map_data,
  input  logic [31:0]                        first_data,
  input  logic [31:0]                        second_data,

  output logic [GROUPS-1:0][STATE_WIDTH-1:0] start_state
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_FILL,
    MODE_RUN,
    MODE_DRAIN
  } mode_t;

  // Beats still on their way after the enable falls are taken as part of the drain
  localparam int DRAIN_HOLD = 7;

  mode_t      mode_q;
  logic [2:0] hold_q;
  logic [CREDIT_WIDTH-1:0] old_q;
  logic [2:0] issued_q;
  logic [2:0] captured_q;
  logic       beats_left;
  logic       drained;

  assign beats_left = enable ? (old_q != '0) : (held != '0);
  assign drained = (hold_q == 3'(DRAIN_HOLD)) && !beats_left && !any_loaded && !any_ready && slots_empty;
  assign restart = ((mode_q == MODE_IDLE) && enable) || ((mode_q == MODE_DRAIN) && drained && enable);
  assign discard = (mode_q == MODE_DRAIN) && drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= MODE_IDLE;
      hold_q <= '0;
      old_q <= '0;
      issued_q <= '0;
      captured_q <= '0;
    end else begin
      case (mode_q)
        MODE_IDLE: begin
          if (enable) begin
            mode_q <= MODE_FILL;
          end else if (held != '0) begin
            mode_q <= MODE_DRAIN;
          end
        end
        MODE_FILL: begin
          if (captured_q == 3'(GROUPS)) begin
            mode_q <= MODE_RUN;
          end
        end
        MODE_RUN: begin
          if (!enable) begin
            mode_q <= MODE_DRAIN;
          end
        end
        default: begin
          if (drained && enable) begin
            mode_q <= MODE_FILL;
          end else if (drained) begin
            mode_q <= MODE_IDLE;
          end
        end
      endcase

      if (mode_q != MODE_DRAIN) begin
        hold_q <= '0;
      end else if (hold_q != 3'(DRAIN_HOLD)) begin
        hold_q <= hold_q + 3'd1;
      end

      if (!enable) begin
        old_q <= held - CREDIT_WIDTH'(beat_done);
      end else if (beat_done && (old_q != '0)) begin
        old_q <= old_q - 1'b1;
      end

      if (restart) begin
        issued_q <= '0;
        captured_q <= '0;
      end else begin
        if ((mode_q == MODE_FILL) && (issued_q != 3'(GROUPS))) begin
          issued_q <= issued_q + 3'd1;
        end
        if (fill) begin
          captured_q <= captured_q + 3'd1;
        end
      end
    end
  end

  assign run = (mode_q == MODE_RUN) || (mode_q == MODE_DRAIN);
  assign writer_allow = (mode_q == MODE_RUN) || (mode_q == MODE_FILL) || ((mode_q == MODE_DRAIN) && beats_left);
  assign fill = (mode_q == MODE_FILL) && port_word_aux;
  assign fill_group = captured_q[1:0];

  // Start states
  logic [GROUPS-1:0][STATE_WIDTH-1:0] start_q;
  logic                               bank_access;
  logic                               map_access;
  logic                               start_access;

  assign bank_access = request && (table_number < 4'd8);
  assign map_access = request && ((table_number == TABLE_MAP_FIRST) || (table_number == TABLE_MAP_SECOND));
  assign start_access = request && (table_number == TABLE_START) && (index < 8'(GROUPS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= '0;
    end else if (start_access && write) begin
      start_q[index[1:0]] <= write_data[STATE_WIDTH-1:0];
    end
  end

  assign start_state = start_q;
  assign map_data = aux_data[31:0];

  // Bank and map requests, registered toward the macros
  logic [STATE_WIDTH-1:0] fill_state;

  assign fill_state = start_q[issued_q[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aux_valid <= 1'b0;
      aux_write <= 1'b0;
      map_valid <= 1'b0;
      map_write <= 1'b0;
    end else begin
      aux_valid <= bank_access || ((mode_q == MODE_FILL) && (issued_q != 3'(GROUPS)));
      aux_write <= bank_access && write;
      map_valid <= map_access;
      map_write <= map_access && write;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_access) begin
      aux_bank <= 8'd1 << table_number[2:0];
      aux_address <= index;
    end else begin
      aux_bank <= 8'd1 << fill_state[2:0];
      aux_address <= fill_state[STATE_WIDTH-1:3];
    end
    aux_data <= write_data;
    map_second <= (table_number == TABLE_MAP_SECOND);
    map_index <= index;
  end

  // Acknowledge pipeline: request, macro address, macro data, read data
  localparam logic [1:0] SOURCE_NONE = 2'd0;
  localparam logic [1:0] SOURCE_BANK = 2'd1;
  localparam logic [1:0] SOURCE_MAP = 2'd2;
  localparam logic [1:0] SOURCE_START = 2'd3;

  logic [2:0]       stage_q;
  logic [2:0][1:0]  source_q;
  logic [1:0]       second_q;
  logic [2:0][1:0]  group_q;
  logic [31:0]      map_word_q;
  logic [63:0]      result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= '0;
      ack <= 1'b0;
      read_data <= '0;
    end else begin
      stage_q <= {stage_q[1:0], request};
      ack <= stage_q[2];
      read_data <= stage_q[2] ? result : 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      source_q[0] <= SOURCE_NONE;
    end else if (table_number < 4'd8) begin
      source_q[0] <= SOURCE_BANK;
    end else if ((table_number == TABLE_MAP_FIRST) || (table_number == TABLE_MAP_SECOND)) begin
      source_q[0] <= SOURCE_MAP;
    end else if (start_access) begin
      source_q[0] <= SOURCE_START;
    end else begin
      source_q[0] <= SOURCE_NONE;
    end
    second_q[0] <= (table_number == TABLE_MAP_SECOND);
    group_q[0] <= index[1:0];
    source_q[1] <= source_q[0];
    second_q[1] <= second_q[0];
    group_q[1] <= group_q[0];
    source_q[2] <= source_q[1];
    group_q[2] <= group_q[1];
    map_word_q <= second_q[1] ? second_data : first_data;
  end

  always_comb begin
    case (source_q[2])
      SOURCE_BANK: result = port_word;
      SOURCE_MAP: result = {32'd0, map_word_q};
      SOURCE_START: result = {{(64 - STATE_WIDTH){1'b0}}, start_q[group_q[2]]};
      default: result = 64'd0;
    endcase
  end

  // Idle: disabled, drained and every record sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (mode_q == MODE_IDLE) && !enable && (held == '0) && match_empty;
    end
  end

endmodule
