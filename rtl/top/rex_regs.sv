// Core register block. An APB access arrives as a held request from the pclk domain, is decoded and
// carried out here, and is answered by a held response and an acknowledge. Table accesses go to the
// addressed engine's configuration port and wait for its acknowledge; steering accesses use the
// hub's lookup for one cycle. The block also holds the eight event counters of every engine.
module rex_regs
  import rex_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic                    request,
  input  logic                    request_write,
  input  logic [9:0]              request_address,
  input  logic [31:0]             request_write_data,
  output logic                    acknowledge,
  output logic                    response_error,
  output logic [31:0]             response_read_data,
  output logic                    core_ready,

  output logic [ENGINES-1:0]      engine_enable,
  input  logic [ENGINES-1:0]      engine_idle,

  output logic [ENGINES-1:0]      table_request,
  output logic                    table_write,
  output logic [3:0]              table_number,
  output logic [7:0]              table_index,
  output logic [63:0]             table_write_data,
  input  logic                    table_ack,
  input  logic [63:0]             table_read_data,

  output logic                    steer_write,
  output logic                    steer_read,
  output logic [7:0]              steer_index,
  output logic [11:0]             steer_write_data,
  input  logic [11:0]             steer_read_data,

  input  logic [ENGINES-1:0]      count_beat,
  input  logic [ENGINES-1:0]      count_drop,
  input  logic [ENGINES-1:0]      count_message,
  input  logic                    count_unmapped,
  input  logic [ENGINES-1:0][2:0] event_bytes,
  input  logic [ENGINES-1:0][1:0] event_steps,
  input  logic [ENGINES-1:0][2:0] event_hops,
  input  logic [ENGINES-1:0][1:0] event_matches,
  input  logic [ENGINES-1:0][1:0] event_errors
);

  localparam logic [31:0] BLOCK_ID = 32'h5245_5801;

  logic reset_n;

  // Local copy of the timed reset. It is kept apart from the equal registers of the other units, so
  // that each unit's reset tree starts at its own register.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Core reset status for the pclk domain, kept as a register of its own for the synchronizer
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Request from the pclk domain
  logic request_seen;

  rex_sync u_request_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (request),
    .q     (request_seen)
  );

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    READ,
    TABLE,
    STEER_LOOKUP,
    STEER_RESULT,
    RESPOND,
    RELEASE
  } state_t;

  state_t      state;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_write_data;

  always_ff @(posedge clk) begin
    if ((state == IDLE) & request_seen & !acknowledge) begin
      access_write <= request_write;
      access_address <= request_address;
      access_write_data <= request_write_data;
    end
  end

  // Address decode
  logic is_id;
  logic is_control;
  logic is_status;
  logic is_flows;
  logic is_table_address;
  logic is_write_low;
  logic is_write_high;
  logic is_table_write;
  logic is_read_low;
  logic is_read_high;
  logic is_unmapped;
  logic is_counter;
  logic is_steer;
  logic is_mapped;
  logic is_table_access;

  assign is_id = access_address == 10'h000;
  assign is_control = access_address == 10'h001;
  assign is_status = access_address == 10'h002;
  assign is_flows = access_address == 10'h003;
  assign is_table_address = access_address == 10'h004;
  assign is_write_low = access_address == 10'h005;
  assign is_write_high = access_address == 10'h006;
  assign is_table_write = access_address == 10'h007;
  assign is_read_low = access_address == 10'h008;
  assign is_read_high = access_address == 10'h009;
  assign is_unmapped = access_address == 10'h010;
  assign is_counter = access_address[9:6] == 4'b0001;
  assign is_steer = access_address[9:8] == 2'b01;
  assign is_mapped = is_id | is_control | is_status | is_flows | is_table_address | is_write_low | is_write_high
                   | is_table_write | is_read_low | is_read_high | is_unmapped | is_counter | is_steer;
  assign is_table_access = (is_table_write & access_write) | (is_read_low & !access_write);

  // Registers
  logic [ENGINES-1:0] control;
  logic [2:0]         table_engine;
  logic [31:0]        write_low;
  logic [31:0]        write_high;
  logic [31:0]        read_high;
  logic [ENGINES-1:0] status_idle;
  logic               table_denied;

  assign status_idle = ~control & engine_idle;
  assign table_denied = !status_idle[table_engine] | (table_number > 4'd10) | ((table_number == 4'd10) & (table_index > 8'd3));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      control <= '0;
      table_engine <= 3'd0;
      table_number <= 4'd0;
      table_index <= 8'd0;
      write_low <= '0;
      write_high <= '0;
    end else if ((state == DECODE) & access_write) begin
      if (is_control) begin
        control <= access_write_data[ENGINES-1:0];
      end
      if (is_table_address) begin
        table_engine <= access_write_data[18:16];
        table_number <= access_write_data[11:8];
        table_index <= access_write_data[7:0];
      end
      if (is_write_low) begin
        write_low <= access_write_data;
      end
      if (is_write_high) begin
        write_high <= access_write_data;
      end
    end
  end

  assign engine_enable = control;
  assign table_write_data = {write_high, write_low};

  // Register reads, ahead of the response
  logic [31:0] register_read;
  logic [31:0] register_read_data;

  always_comb begin
    register_read = '0;
    if (is_id) begin
      register_read = BLOCK_ID;
    end
    if (is_control) begin
      register_read[ENGINES-1:0] = control;
    end
    if (is_status) begin
      register_read[ENGINES-1:0] = status_idle;
      register_read[ENGINES+7:8] = control;
    end
    if (is_flows) begin
      register_read = 32'(FLOWS);
    end
    if (is_table_address) begin
      register_read[18:16] = table_engine;
      register_read[11:8] = table_number;
      register_read[7:0] = table_index;
    end
    if (is_write_low) begin
      register_read = write_low;
    end
    if (is_write_high) begin
      register_read = write_high;
    end
    if (is_read_high) begin
      register_read = read_high;
    end
  end

  // Event steps, registered beside the counters
  logic [ENGINES-1:0]      step_beat;
  logic [ENGINES-1:0]      step_drop;
  logic [ENGINES-1:0]      step_message;
  logic                    step_unmapped;
  logic [ENGINES-1:0][2:0] step_bytes;
  logic [ENGINES-1:0][1:0] step_steps;
  logic [ENGINES-1:0][2:0] step_hops;
  logic [ENGINES-1:0][1:0] step_matches;
  logic [ENGINES-1:0][1:0] step_errors;

  always_ff @(posedge clk) begin
    step_beat <= count_beat;
    step_drop <= count_drop;
    step_message <= count_message;
    step_unmapped <= count_unmapped;
    step_bytes <= event_bytes;
    step_steps <= event_steps;
    step_hops <= event_hops;
    step_matches <= event_matches;
    step_errors <= event_errors;
  end

  // Counters, numbered 8e + k
  logic [63:0]       counter_clear;
  logic [63:0][15:0] counter_low;
  logic [63:0]       counter_carry;
  logic [63:0][15:0] counter_high;
  logic              unmapped_clear;
  logic [15:0]       unmapped_low;
  logic              unmapped_carry;
  logic [15:0]       unmapped_high;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    logic [7:0][2:0] steps;

    assign steps[0] = {2'b00, step_beat[engine]};
    assign steps[1] = {2'b00, step_drop[engine]};
    assign steps[2] = step_bytes[engine];
    assign steps[3] = {1'b0, step_steps[engine]};
    assign steps[4] = step_hops[engine];
    assign steps[5] = {1'b0, step_matches[engine]};
    assign steps[6] = {1'b0, step_errors[engine]};
    assign steps[7] = {2'b00, step_message[engine]};

    for (genvar kind = 0; kind < 8; kind++) begin : g_counter
      rex_counter #(
        .STEP_WIDTH (3)
      ) u_counter (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .step        (steps[kind]),
        .clear       (counter_clear[8 * engine + kind]),
        .low         (counter_low[8 * engine + kind]),
        .carry       (counter_carry[8 * engine + kind]),
        .high        (counter_high[8 * engine + kind])
      );
    end
  end

  rex_counter #(
    .STEP_WIDTH (1)
  ) u_unmapped (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (test_enable),
    .step        (step_unmapped),
    .clear       (unmapped_clear),
    .low         (unmapped_low),
    .carry       (unmapped_carry),
    .high        (unmapped_high)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter_clear <= '0;
      unmapped_clear <= 1'b0;
    end else begin
      counter_clear <= '0;
      unmapped_clear <= 1'b0;
      if ((state == DECODE) & access_write & is_counter) begin
        counter_clear[access_address[5:0]] <= 1'b1;
      end
      if ((state == DECODE) & access_write & is_unmapped) begin
        unmapped_clear <= 1'b1;
      end
    end
  end

  // Counter reads: the counter's one-hot select is taken from the request address when the access
  // address is, so that the read in DECODE starts at registers of its own and not at the address's
  // decode; the pending carry is added in READ. The unmapped counter's select clears the others.
  logic [63:0]              counter_select;
  logic                     unmapped_select;
  logic [32:0]              counter_read;
  logic [15:0]              selected_low;
  logic                     selected_carry;
  logic [15:0]              selected_high;

  always_ff @(posedge clk) begin
    if ((state == IDLE) & request_seen & !acknowledge) begin
      unmapped_select <= request_address == 10'h010;
      counter_select <= request_address == 10'h010 ? '0 : 64'd1 << request_address[5:0];
    end
  end

  always_comb begin
    counter_read = {unmapped_high, unmapped_carry, unmapped_low} & {33{unmapped_select}};
    for (int counter = 0; counter < 64; counter++) begin
      counter_read = counter_read
                   | ({counter_high[counter], counter_carry[counter], counter_low[counter]} & {33{counter_select[counter]}});
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      register_read_data <= register_read;
      {selected_high, selected_carry, selected_low} <= counter_read;
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      table_request <= '0;
      table_write <= 1'b0;
      steer_write <= 1'b0;
      steer_read <= 1'b0;
      read_high <= '0;
    end else begin
      table_request <= '0;
      steer_write <= 1'b0;
      steer_read <= 1'b0;
      case (state)
        IDLE: begin
          if (request_seen & !acknowledge) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!is_mapped) begin
            state <= RESPOND;
            response_error <= 1'b1;
            response_read_data <= '0;
          end else if (is_table_access) begin
            if (table_denied) begin
              state <= RESPOND;
              response_error <= 1'b1;
              response_read_data <= '0;
            end else begin
              state <= TABLE;
              table_request <= ENGINES'(1) << table_engine;
              table_write <= access_write;
            end
          end else if (is_steer & access_write) begin
            state <= RESPOND;
            steer_write <= 1'b1;
            response_error <= 1'b0;
            response_read_data <= '0;
          end else if (is_steer) begin
            state <= STEER_LOOKUP;
            steer_read <= 1'b1;
          end else begin
            state <= READ;
          end
        end
        READ: begin
          state <= RESPOND;
          response_error <= 1'b0;
          if (access_write) begin
            response_read_data <= '0;
          end else if (is_counter | is_unmapped) begin
            response_read_data <= {selected_high + 16'(selected_carry), selected_low};
          end else begin
            response_read_data <= register_read_data;
          end
        end
        TABLE: begin
          if (table_ack) begin
            state <= RESPOND;
            response_error <= 1'b0;
            if (table_write) begin
              response_read_data <= '0;
            end else begin
              response_read_data <= table_read_data[31:0];
              read_high <= table_read_data[63:32];
            end
          end
        end
        STEER_LOOKUP: begin
          state <= STEER_RESULT;
        end
        STEER_RESULT: begin
          state <= RESPOND;
          response_error <= 1'b0;
          response_read_data <= {steer_read_data[11], 12'd0, steer_read_data[10:8], 2'd0, steer_read_data[7:2], 6'd0, steer_read_data[1:0]};
        end
        RESPOND: begin
          state <= RELEASE;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Steering entry {mapped, engine, context, group}
  assign steer_index = access_address[7:0];
  assign steer_write_data = {access_write_data[31], access_write_data[18:16], access_write_data[13:8], access_write_data[1:0]};

endmodule
