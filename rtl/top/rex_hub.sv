// Ingress hub. The beat at the head of the skid register looks up its tag in the steering table and
// is then dropped, discarded or sent to its engine against an input credit. A beat that has no
// credit waits, which holds the ingress. A sent beat has its valid bytes packed from lane 0 by a
// four-step compaction network spread over two stages. The engine enables run beside the beats, so
// that an engine sees an enable change one cycle before the first beat sent under the new setting.
module rex_hub
  import rex_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic                          beat_valid,
  input  logic [127:0]                  beat_data,
  input  logic [15:0]                   beat_keep,
  input  logic                          beat_last,
  input  logic [7:0]                    beat_tag,
  output logic                          beat_ready,

  input  logic [ENGINES-1:0]            engine_enable,
  input  logic [ENGINES-1:0]            credit_return,

  input  logic                          steer_write,
  input  logic                          steer_read,
  input  logic [7:0]                    steer_index,
  input  logic [11:0]                   steer_write_data,
  output logic [11:0]                   steer_read_data,

  output logic [ENGINES-1:0]            send_valid,
  output logic [CONTEXT_WIDTH-1:0]      send_context,
  output logic [1:0]                    send_group,
  output logic [4:0]                    send_count,
  output logic                          send_last,
  output logic [127:0]                  send_data,
  output logic [ENGINES-1:0]            send_enable,

  output logic [ENGINES-1:0]            count_beat,
  output logic [ENGINES-1:0]            count_drop,
  output logic [ENGINES-1:0]            count_message,
  output logic                          count_unmapped
);

  logic reset_n;

  // Local copy of the timed reset. It is kept apart from the equal registers of the other units, so
  // that each unit's reset tree starts at its own register.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Steering lookup
  logic [7:0]  lookup_index;
  logic [11:0] lookup_entry;
  logic        lookup_mapped;

  assign lookup_index = steer_read ? steer_index : beat_tag;

  rex_steering_table u_table (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (test_enable),
    .write       (steer_write),
    .write_index (steer_index),
    .write_data  (steer_write_data),
    .read_index  (lookup_index),
    .read_data   (lookup_entry)
  );

  assign lookup_mapped = lookup_entry[11] & ({1'b0, lookup_entry[7:2]} < 7'(FLOWS));

  always_ff @(posedge clk) begin
    steer_read_data <= lookup_entry;
  end

  // Empty lanes below each lane, from aligned block counts
  logic [15:0]      lane_empty;
  logic [7:0][1:0]  pair_empty;
  logic [3:0][2:0]  quad_empty;
  logic [1:0][3:0]  octet_empty;
  logic [15:0][3:0] lane_shift;
  logic [4:0]       total_empty;
  logic [4:0]       lookup_count;

  assign lane_empty = ~beat_keep;

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    assign pair_empty[pair] = {1'b0, lane_empty[2 * pair]} + {1'b0, lane_empty[2 * pair + 1]};
  end

  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    assign quad_empty[quad] = {1'b0, pair_empty[2 * quad]} + {1'b0, pair_empty[2 * quad + 1]};
  end

  for (genvar octet = 0; octet < 2; octet++) begin : g_octet
    assign octet_empty[octet] = {1'b0, quad_empty[2 * octet]} + {1'b0, quad_empty[2 * octet + 1]};
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_shift
    localparam int QUAD = (lane >> 3) * 2;
    localparam int PAIR = (lane >> 2) * 2;
    localparam int SINGLE = (lane >> 1) * 2;

    logic [3:0] from_octet;
    logic [3:0] from_quad;
    logic [3:0] from_pair;
    logic [3:0] from_single;

    assign from_octet = lane[3] ? octet_empty[0] : 4'd0;
    assign from_quad = lane[2] ? {1'b0, quad_empty[QUAD]} : 4'd0;
    assign from_pair = lane[1] ? {2'b00, pair_empty[PAIR]} : 4'd0;
    assign from_single = lane[0] ? {3'b000, lane_empty[SINGLE]} : 4'd0;
    assign lane_shift[lane] = from_octet + from_quad + from_pair + from_single;
  end

  assign total_empty = {1'b0, octet_empty[0]} + {1'b0, octet_empty[1]};
  assign lookup_count = 5'd16 - total_empty;

  // Decision stage
  logic                     decide_valid;
  logic [15:0][7:0]         decide_data;
  logic [15:0]              decide_keep;
  logic [15:0][3:0]         decide_shift;
  logic [4:0]               decide_count;
  logic                     decide_last;
  logic                     decide_mapped;
  logic [2:0]               decide_engine;
  logic [CONTEXT_WIDTH-1:0] decide_context;
  logic [1:0]               decide_group;

  logic [ENGINES-1:0][CREDIT_WIDTH-1:0] credit;
  logic [ENGINES-1:0]       credit_available;
  logic [ENGINES-1:0]       engine_select;
  logic                     target_enabled;
  logic                     target_credit;
  logic                     drop_unmapped;
  logic                     drop_disabled;
  logic                     discard;
  logic                     deliver;
  logic                     send;
  logic                     decide_leave;
  logic                     decide_free;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_credit_available
    assign credit_available[engine] = credit[engine] != '0;
  end

  assign engine_select = ENGINES'(1) << decide_engine;
  assign target_enabled = engine_enable[decide_engine];
  assign target_credit = credit_available[decide_engine];

  // First rule that matches: unmapped, disabled, then empty without TLAST
  assign drop_unmapped = decide_valid & !decide_mapped;
  assign drop_disabled = decide_valid & decide_mapped & !target_enabled;
  assign deliver = decide_valid & decide_mapped & target_enabled;
  assign discard = deliver & (decide_count == 5'd0) & !decide_last;
  assign send = deliver & !discard & target_credit;
  assign decide_leave = drop_unmapped | drop_disabled | discard | send;
  assign decide_free = !decide_valid | decide_leave;

  // A steering read takes the lookup for one cycle
  assign beat_ready = decide_free & !steer_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decide_valid <= 1'b0;
    end else if (beat_ready) begin
      decide_valid <= beat_valid;
    end else if (decide_leave) begin
      decide_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready) begin
      decide_data <= beat_data;
      decide_keep <= beat_keep;
      decide_shift <= lane_shift;
      decide_count <= lookup_count;
      decide_last <= beat_last;
      decide_mapped <= lookup_mapped;
      decide_engine <= lookup_entry[10:8];
      decide_context <= lookup_entry[2 +: CONTEXT_WIDTH];
      decide_group <= lookup_entry[1:0];
    end
  end

  // Input credits
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_credit
    logic taken;

    assign taken = send & engine_select[engine];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit[engine] <= '0;
      end else if (credit_return[engine] & !taken) begin
        credit[engine] <= credit[engine] + 1'b1;
      end else if (taken & !credit_return[engine]) begin
        credit[engine] <= credit[engine] - 1'b1;
      end
    end
  end

  // Counter events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_beat <= '0;
      count_drop <= '0;
      count_message <= '0;
      count_unmapped <= 1'b0;
    end else begin
      count_beat <= send ? engine_select : '0;
      count_drop <= drop_disabled ? engine_select : '0;
      count_message <= (send & decide_last) ? engine_select : '0;
      count_unmapped <= drop_unmapped;
    end
  end

  // Compaction, shifts by 1 and 2
  logic [15:0]      first_valid;
  logic [15:0][7:0] first_data;
  logic [15:0][3:0] first_shift;
  logic [15:0]      second_valid;
  logic [15:0][7:0] second_data;
  logic [15:0][3:0] second_shift;

  rex_compact_stage #(
    .STEP (0)
  ) u_compact_1 (
    .in_valid  (decide_keep),
    .in_data   (decide_data),
    .in_shift  (decide_shift),
    .out_valid (first_valid),
    .out_data  (first_data),
    .out_shift (first_shift)
  );

  rex_compact_stage #(
    .STEP (1)
  ) u_compact_2 (
    .in_valid  (first_valid),
    .in_data   (first_data),
    .in_shift  (first_shift),
    .out_valid (second_valid),
    .out_data  (second_data),
    .out_shift (second_shift)
  );

  // Pack stage
  logic [ENGINES-1:0]       pack_valid;
  logic [15:0]              pack_lane_valid;
  logic [15:0][7:0]         pack_data;
  logic [15:0][1:0]         pack_shift;
  logic [4:0]               pack_count;
  logic                     pack_last;
  logic [CONTEXT_WIDTH-1:0] pack_context;
  logic [1:0]               pack_group;
  logic [ENGINES-1:0]       pack_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pack_valid <= '0;
      pack_enable <= '0;
    end else begin
      pack_valid <= send ? engine_select : '0;
      pack_enable <= engine_enable;
    end
  end

  logic [15:0][1:0] second_shift_high;

  for (genvar lane = 0; lane < 16; lane++) begin : g_shift_high
    assign second_shift_high[lane] = second_shift[lane][3:2];
  end

  always_ff @(posedge clk) begin
    pack_lane_valid <= second_valid;
    pack_data <= second_data;
    pack_shift <= second_shift_high;
    pack_count <= decide_count;
    pack_last <= decide_last;
    pack_context <= decide_context;
    pack_group <= decide_group;
  end

  // Compaction, shifts by 4 and 8
  logic [15:0][3:0] pack_shift_full;
  logic [15:0]      third_valid;
  logic [15:0][7:0] third_data;
  logic [15:0][3:0] third_shift;
  logic [15:0]      packed_valid;
  logic [15:0][7:0] packed_data;
  logic [15:0][3:0] unused_shift;

  for (genvar lane = 0; lane < 16; lane++) begin : g_pack_shift
    assign pack_shift_full[lane] = {pack_shift[lane], 2'b00};
  end

  rex_compact_stage #(
    .STEP (2)
  ) u_compact_3 (
    .in_valid  (pack_lane_valid),
    .in_data   (pack_data),
    .in_shift  (pack_shift_full),
    .out_valid (third_valid),
    .out_data  (third_data),
    .out_shift (third_shift)
  );

  rex_compact_stage #(
    .STEP (3)
  ) u_compact_4 (
    .in_valid  (third_valid),
    .in_data   (third_data),
    .in_shift  (third_shift),
    .out_valid (packed_valid),
    .out_data  (packed_data),
    .out_shift (unused_shift)
  );

  // Send stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_valid <= '0;
      send_enable <= '0;
    end else begin
      send_valid <= pack_valid;
      send_enable <= pack_enable | engine_enable;
    end
  end

  // Lanes beyond the count are sent as zero
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      send_data[8 * lane +: 8] <= packed_valid[lane] ? packed_data[lane] : 8'd0;
    end
    send_count <= pack_count;
    send_last <= pack_last;
    send_context <= pack_context;
    send_group <= pack_group;
  end

endmodule
