// Byte fetch: one byte-buffer word a cycle into the slot with the fewest staged bytes.
// The word is read in the cycle after the choice, together with its row of end marks, and is rotated in the
// cycle after that so that its first wanted byte lands behind the slot's staged bytes. A slot has at most
// one fetch in flight.
module rex_engine_fetch
  import rex_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Slots
  input  logic [7:0]                           slot_valid,
  input  logic [7:0]                           slot_loading,
  input  logic [7:0]                           slot_leaving,
  input  logic [7:0]                           slot_fetching,
  input  logic [7:0][4:0]                      slot_staged,
  input  logic [7:0][3:0]                      slot_tail,
  input  logic [7:0][COUNT_WIDTH-1:0]          slot_unfetched,
  input  logic [7:0][OFFSET_WIDTH-1:0]         slot_offset,
  input  logic [7:0][CONTEXT_WIDTH-1:0]        slot_flow,
  input  logic [7:0][3:0]                      slot_size,
  output logic [7:0]                           issue,
  output logic [7:0]                           merge,
  output logic [3:0]                           merge_bytes,
  output logic [15:0]                          merge_window,
  output logic [63:0]                          merge_data,
  output logic [7:0]                           merge_marks,

  // Byte buffer and end marks
  output logic                                 read_enable,
  output logic [6:0]                           read_word,
  input  logic [63:0]                          read_data,
  input  logic [7:0]                           read_marks,
  input  logic                                 mark_write,
  input  logic [6:0]                           mark_word,
  input  logic [7:0]                           mark_mask,
  input  logic [7:0]                           mark_value
);

  // Choice: fewer than two staged bytes first, then fewer than four, then any
  logic [7:0] eligible;
  logic [7:0] starving;
  logic [7:0] low;
  logic [7:0] request;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      eligible[s] = slot_valid[s] && !slot_loading[s] && !slot_leaving[s] && !slot_fetching[s]
                 && (slot_unfetched[s] != '0) && (slot_staged[s] <= 5'd8);
      starving[s] = eligible[s] && (slot_staged[s] < 5'd2);
      low[s] = eligible[s] && (slot_staged[s] < 5'd4);
    end
  end

  assign request = (|starving) ? starving : ((|low) ? low : eligible);

  always_comb begin
    issue = '0;
    for (int s = 7; s >= 0; s--) begin
      if (request[s]) begin
        issue = '0;
        issue[s] = 1'b1;
      end
    end
  end

  // Word and byte count of the chosen slot
  logic [OFFSET_WIDTH-1:0]  offset;
  logic [3:0]               size;
  logic [CONTEXT_WIDTH-1:0] flow;
  logic [2:0]               slot;

  always_comb begin
    offset = '0;
    size = '0;
    flow = '0;
    slot = '0;
    for (int s = 0; s < 8; s++) begin
      offset |= {OFFSET_WIDTH{issue[s]}} & slot_offset[s];
      size |= {4{issue[s]}} & slot_size[s];
      flow |= {CONTEXT_WIDTH{issue[s]}} & slot_flow[s];
      slot |= {3{issue[s]}} & 3'(s);
    end
  end


  // Read
  logic       read_valid;
  logic [2:0] read_slot;
  logic [2:0] read_first;
  logic [3:0] read_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= |issue;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= slot;
    read_first <= offset[2:0];
    read_bytes <= size;
    read_word <= 7'(flow * REGION_WORDS) + 7'(offset[OFFSET_WIDTH-1:3]);
  end

  assign read_enable = read_valid;

  // A mark written in the cycle its row is read reaches the merge anyway
  logic mark_forward;

  assign mark_forward = mark_write && (mark_word == read_word);

  // Merge
  logic       merge_valid;
  logic [2:0] merge_slot;
  logic [2:0] merge_first;
  logic [7:0] marks_q;
  logic [2:0] rotation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_slot <= read_slot;
    merge_first <= read_first;
    merge_bytes <= read_bytes;
    marks_q <= read_marks | (mark_forward ? (mark_mask & mark_value) : 8'd0);
  end

  logic [3:0] tail;
  logic [4:0] window_end;

  assign tail = slot_tail[merge_slot];
  assign window_end = {1'b0, tail} + {1'b0, merge_bytes};
  assign rotation = merge_first - tail[2:0];
  assign merge_data = 64'({read_data, read_data} >> (8 * rotation));
  assign merge_marks = 8'({marks_q, marks_q} >> rotation);

  // Ring positions that take the new bytes
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      merge_window[j] = ((5'(j) >= {1'b0, tail}) && (5'(j) < window_end)) || (5'(j + 16) < window_end);
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_merge
    assign merge[s] = merge_valid && (merge_slot == 3'(s));
  end

endmodule
