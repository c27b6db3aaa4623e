// Byte writer: the input port, a six-beat queue and the writes into each flow's byte-buffer region.
// One beat at a time is written, a region word a cycle, with as many bytes as the word, the beat and the
// region's free space allow, so a nearly full region takes part of a beat and the rest follows once steps
// have consumed bytes. Beats of one flow are written in their order, while a beat whose region is full is
// put aside for the oldest beat of another flow with room. A beat with no bytes and TLAST ends the message
// after the flow's last written byte: it marks that byte, tells the slot that holds the flow, or leaves a
// pending end for the next load.
module rex_engine_writer
  import rex_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Input port
  input  logic                                 in_valid,
  input  logic [CONTEXT_WIDTH-1:0]             in_context,
  input  logic [1:0]                           in_group,
  input  logic [4:0]                           in_count,
  input  logic                                 in_last,
  input  logic [127:0]                         in_data,
  output logic                                 in_credit,

  // Mode
  input  logic                                 allow,
  input  logic                                 enable,
  output logic [CREDIT_WIDTH-1:0]              held,
  output logic                                 beat_done,

  // Flow table
  output logic [CONTEXT_WIDTH-1:0]             head_flow,
  input  logic [FLOWS-1:0]                     flow_room,
  input  logic [COUNT_WIDTH-1:0]               flow_count,
  input  logic [OFFSET_WIDTH-1:0]              flow_pointer,
  output logic                                 write_valid,
  output logic [CONTEXT_WIDTH-1:0]             write_flow,
  output logic [3:0]                           write_bytes,
  output logic [OFFSET_WIDTH-1:0]              write_pointer,
  output logic                                 write_tail,
  output logic [1:0]                           write_group,
  output logic                                 end_marked,
  output logic                                 end_pending,

  // Slots
  input  logic [7:0]                           slot_valid,
  input  logic [7:0][CONTEXT_WIDTH-1:0]        slot_flow,
  input  logic [7:0]                           slot_fetching,
  output logic [7:0]                           hold,
  output logic [7:0]                           deliver,
  output logic [3:0]                           deliver_bytes,
  output logic [1:0]                           deliver_group,
  output logic                                 deliver_end,

  // Byte buffer and end marks
  output logic                                 buffer_write,
  output logic [6:0]                           buffer_word,
  output logic [63:0]                          buffer_data,
  output logic [63:0]                          buffer_mask,
  output logic                                 mark_write,
  output logic [6:0]                           mark_word,
  output logic [7:0]                           mark_mask,
  output logic [7:0]                           mark_value
);

  localparam int BEAT_WIDTH = 128 + 5 + 1 + 2 + CONTEXT_WIDTH;
  localparam int ENTRIES = INPUT_CREDITS;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  // Queue. Its entries are the port registers: the free entry that the write index points at takes the
  // port every cycle, and a beat is kept by moving the index. A beat never arrives while every entry is
  // taken, because the queue holds every beat sent against a credit.
  logic [ENTRIES-1:0][BEAT_WIDTH-1:0] entry_q;
  logic [ENTRIES-1:0]                 taken_q;
  logic [ENTRIES-1:0]                 present;
  logic [INDEX_WIDTH-1:0]             write_index;
  logic [ENTRIES-1:0]                 arrival;
  logic [ENTRIES-1:0]                 leave;
  logic [CREDIT_WIDTH-1:0]            queued;
  logic                               pop;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                  entry_clock;
    logic [BEAT_WIDTH-1:0] beat_q;

    rex_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_index == INDEX_WIDTH'(e)) && !present[e]),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      beat_q <= {in_data, in_count, in_last, in_group, in_context};
    end

    assign entry_q[e] = beat_q;
  end

  // A beat is booked into the queue's state in the cycle after the port took it, so that in_valid drives
  // only a few flops beside its pin. Until then the entry counts as present.
  logic                   arrived_q;
  logic [INDEX_WIDTH-1:0] arrived_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_q <= 1'b0;
    end else begin
      arrived_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrived_index_q <= write_index;
  end

  assign arrival = {ENTRIES{arrived_q}} & (ENTRIES'(1) << arrived_index_q);
  assign present = taken_q | arrival;

  // Fields of every entry
  logic [ENTRIES-1:0][CONTEXT_WIDTH-1:0]          entry_flow;
  logic [ENTRIES-1:0][BEAT_WIDTH-CONTEXT_WIDTH-1:0] entry_body;
  logic [ENTRIES-1:0]                             entry_empty;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_field
    assign entry_flow[e] = entry_q[e][CONTEXT_WIDTH-1:0];
    assign entry_body[e] = entry_q[e][BEAT_WIDTH-1:CONTEXT_WIDTH];
    assign entry_empty[e] = (entry_q[e][CONTEXT_WIDTH+3 +: 5] == 5'd0);
  end

  // Arrival order: earlier[e][k] is set when entry k already held a beat as entry e took its own
  logic [ENTRIES-1:0][ENTRIES-1:0] earlier_q;
  logic [ENTRIES-1:0][ENTRIES-1:0] earlier;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      earlier[e] = arrival[e] ? taken_q : (earlier_q[e] & ~arrival);
    end
  end

  always_ff @(posedge clk) begin
    earlier_q <= earlier;
  end

  // Beats held while the engine was disabled go first. A drain that meets a new enable then writes
  // exactly the beats that the control counts as old, and the new ones wait for the restart.
  logic [ENTRIES-1:0] old_q;
  logic               old_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_q <= '0;
    end else begin
      old_q <= present & ~leave & (old_q | {ENTRIES{!enable}});
    end
  end

  assign old_held = |old_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= '0;
      queued <= '0;
    end else begin
      taken_q <= present & ~leave;
      queued <= queued + CREDIT_WIDTH'(in_valid) - CREDIT_WIDTH'(pop);
    end
  end

  assign held = queued;

  // Next free entry for the port: any other free entry, or the same one when it is the only one. This
  // needs no in_valid, because an entry that takes a beat is present in the next cycle, and an entry
  // freed in this cycle is left out, which is safe because its credit reaches the hub several cycles
  // later.
  logic [INDEX_WIDTH-1:0] free_other;

  always_comb begin
    free_other = write_index;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!present[e] && (write_index != INDEX_WIDTH'(e))) begin
        free_other = INDEX_WIDTH'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
    end else begin
      write_index <= free_other;
    end
  end

  // Current beat, chosen a cycle ahead
  logic [INDEX_WIDTH-1:0]   current_q;
  logic                     current_valid_q;
  logic [127:0]             head_data;
  logic [4:0]               head_count;
  logic                     head_last;
  logic [1:0]               head_group;
  logic [ENTRIES-1:0][3:0]  offset_q;
  logic [4:0]               offset;

  assign {head_data, head_count, head_last, head_group} = entry_body[current_q];
  assign offset = {1'b0, offset_q[current_q]};

  // Chunk: bytes up to the end of the region word, the beat and the free space. The word written in the
  // previous cycle is not yet in the flow table, so its count and pointer are forwarded.
  logic                     work;
  logic                     empty;
  logic                     forward;
  logic [COUNT_WIDTH-1:0]   count;
  logic [OFFSET_WIDTH-1:0]  pointer;
  logic [COUNT_WIDTH-1:0]   free;
  logic [2:0]               first;
  logic [3:0]               room;
  logic [4:0]               remain;
  logic [3:0]               bytes;
  logic                     chunk;
  logic                     finish;
  logic                     late;
  logic                     skip;
  logic [7:0]               owned;
  logic                     owner_fetching;

  logic                     stage_chunk;
  logic                     stage_late;
  logic [CONTEXT_WIDTH-1:0] stage_flow;
  logic [COUNT_WIDTH-1:0]   stage_count;
  logic [OFFSET_WIDTH-1:0]  stage_pointer;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      owned[s] = slot_valid[s] && (slot_flow[s] == head_flow);
    end
  end

  // A late end waits while the owner slot has a fetch in flight. A fetch chosen in the same cycle reads
  // the end mark through the fetch unit's forward, and the slot leaves the end to the mark.
  assign owner_fetching = |(owned & slot_fetching);

  assign work = allow && current_valid_q;
  assign empty = (head_count == 5'd0);
  assign forward = stage_chunk && (stage_flow == head_flow);
  assign count = forward ? stage_count : flow_count;
  assign pointer = forward ? stage_pointer : flow_pointer;
  assign free = COUNT_WIDTH'(REGION_BYTES) - count;
  assign first = pointer[2:0];
  assign room = 4'd8 - {1'b0, first};
  assign remain = head_count - offset;

  // The beat's last chunk is known from the same compares that size the chunk
  logic fits_room;
  logic fits_free;
  logic room_first;

  assign fits_room = (remain <= {1'b0, room});
  assign fits_free = (COUNT_WIDTH'(remain) <= free);
  assign room_first = (COUNT_WIDTH'(room) <= free);
  assign bytes = (fits_room && fits_free) ? remain[3:0] : (room_first ? room : 4'(free));
  assign chunk = work && !empty && (free != '0);
  assign finish = chunk && fits_room && fits_free;
  assign late = work && empty && head_last && !owner_fetching;
  assign skip = work && empty && !head_last;
  assign pop = finish || late || skip;
  assign beat_done = pop;

  // The owner of a pending late end stays loaded until the end has reached it
  assign hold = (owned & {8{work && empty && head_last}}) | deliver & {8{deliver_end}};

  // Bytes of each beat already written; a beat put aside with a full region keeps its place
  logic [3:0] offset_next;

  assign offset_next = pop ? 4'd0 : offset[3:0] + bytes;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_offset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        offset_q[e] <= '0;
      end else if ((current_q == INDEX_WIDTH'(e)) && (chunk || pop)) begin
        offset_q[e] <= offset_next;
      end
    end
  end

  assign leave = {ENTRIES{pop}} & (ENTRIES'(1) << current_q);

  // Next beat, registered. A candidate is the oldest beat of its flow and has no bytes or a region with
  // room, which the flow table gives for every flow and the word written in the previous cycle corrects.
  // The current beat is kept until it leaves, and put aside when its region is full and a candidate waits.
  logic [ENTRIES-1:0] first_of_flow;
  logic [ENTRIES-1:0] has_room;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] pick;
  logic [INDEX_WIDTH-1:0] pick_index;
  logic               any_candidate;
  logic               region_full;
  logic               keep;
  logic               alone;
  logic               stage_room;

  logic [ENTRIES-1:0][ENTRIES-1:0] same_flow;

  assign stage_room = (stage_count != COUNT_WIDTH'(REGION_BYTES));

  for (genvar e = 0; e < ENTRIES; e++) begin : g_same
    for (genvar k = 0; k < ENTRIES; k++) begin : g_other
      if (k < e) begin : g_compare
        assign same_flow[e][k] = (entry_flow[e] == entry_flow[k]);
      end else if (k > e) begin : g_mirror
        assign same_flow[e][k] = same_flow[k][e];
      end else begin : g_self
        assign same_flow[e][k] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      first_of_flow[e] = present[e] && !(|(present & earlier[e] & same_flow[e]));
      has_room[e] = (stage_chunk && (stage_flow == entry_flow[e])) ? stage_room : flow_room[entry_flow[e]];
      candidate[e] = first_of_flow[e] && (old_q[e] || !old_held) && (entry_empty[e] || has_room[e])
                  && !(current_valid_q && (current_q == INDEX_WIDTH'(e)));
    end
    pick_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick[e] = candidate[e] && !(|(earlier[e] & candidate));
      if (pick[e]) begin
        pick_index = INDEX_WIDTH'(e);
      end
    end
  end

  assign any_candidate = |candidate;
  assign region_full = (work && !empty && (free == '0)) || (chunk && !finish && !room_first);
  assign keep = current_valid_q && !pop && !(region_full && any_candidate);
  assign alone = ((present & ~leave) == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_q <= '0;
      current_valid_q <= 1'b0;
    end else if (keep) begin
      current_q <= current_q;
      current_valid_q <= 1'b1;
    end else if (any_candidate) begin
      current_q <= pick_index;
      current_valid_q <= 1'b1;
    end else begin
      current_q <= write_index;
      current_valid_q <= in_valid && alone;
    end
  end

  // The current beat's flow has a register of its own, so that the flow table read starts from a flop
  logic [CONTEXT_WIDTH-1:0] pick_flow;

  always_comb begin
    pick_flow = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_flow |= {CONTEXT_WIDTH{pick[e]}} & entry_flow[e];
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      head_flow <= head_flow;
    end else if (any_candidate) begin
      head_flow <= pick_flow;
    end else begin
      head_flow <= in_context;
    end
  end

  // Region word, marks and flow table update, registered
  logic [63:0]             chunk_bytes;
  logic [COUNT_WIDTH-1:0]  pointer_end;
  logic [OFFSET_WIDTH-1:0] previous;
  logic [7:0]              buffer_bytes;
  logic [2:0]              stage_first;
  logic                    stage_tail;
  logic                    stage_marked;
  logic [1:0]              stage_group;
  logic [3:0]              stage_bytes;

  assign chunk_bytes = 64'(head_data >> (8 * offset));
  assign pointer_end = COUNT_WIDTH'(pointer) + COUNT_WIDTH'(bytes);
  assign previous = pointer - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_chunk <= 1'b0;
      stage_late <= 1'b0;
    end else begin
      stage_chunk <= chunk;
      stage_late <= late;
    end
  end

  always_ff @(posedge clk) begin
    stage_flow <= head_flow;
    stage_count <= count + COUNT_WIDTH'(bytes);
    stage_pointer <= (pointer_end == COUNT_WIDTH'(REGION_BYTES)) ? '0 : OFFSET_WIDTH'(pointer_end);
    stage_tail <= finish && head_last;
    stage_marked <= (count != '0);
    stage_group <= head_group;
    stage_bytes <= bytes;
    buffer_word <= 7'(head_flow * REGION_WORDS) + 7'(pointer[OFFSET_WIDTH-1:3]);
    buffer_data <= 64'({chunk_bytes, chunk_bytes} << (8 * first) >> 64);
    stage_first <= chunk ? first : previous[2:0];
    mark_word <= 7'(head_flow * REGION_WORDS) + 7'(chunk ? pointer[OFFSET_WIDTH-1:3] : previous[OFFSET_WIDTH-1:3]);
  end

  // Byte masks decoded in the write cycle
  logic [7:0] stage_end;

  assign buffer_bytes = 8'(((9'd1 << stage_bytes) - 9'd1) << stage_first);
  assign stage_end = 8'(9'd1 << (stage_first + 3'(stage_bytes - 4'd1)));
  assign mark_mask = stage_chunk ? buffer_bytes : 8'(9'd1 << stage_first);
  assign mark_value = stage_chunk ? (stage_tail ? stage_end : 8'd0) : 8'hff;
  assign buffer_write = stage_chunk;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      buffer_mask[8*b +: 8] = {8{buffer_bytes[b]}};
    end
  end

  assign mark_write = stage_chunk || (stage_late && stage_marked);

  // Flow table and owner slot
  logic [7:0] owner;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      owner[s] = slot_valid[s] && (slot_flow[s] == stage_flow);
    end
  end

  assign write_valid = stage_chunk;
  assign write_flow = stage_flow;
  assign write_bytes = stage_bytes;
  assign write_pointer = stage_pointer;
  assign write_tail = stage_tail;
  assign write_group = stage_group;
  assign end_marked = stage_late && stage_marked;
  assign end_pending = stage_late && !stage_marked && !(|owner);

  assign deliver = owner & {8{stage_chunk || stage_late}};
  assign deliver_bytes = stage_chunk ? stage_bytes : 4'd0;
  assign deliver_group = stage_group;
  assign deliver_end = stage_late;

  // Credits: one for every entry after reset, then one for every beat that leaves
  logic [CREDIT_WIDTH-1:0] owed_q;
  logic                    credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= CREDIT_WIDTH'(INPUT_CREDITS);
      credit_q <= 1'b0;
    end else begin
      owed_q <= owed_q + CREDIT_WIDTH'(pop) - CREDIT_WIDTH'(owed_q != '0);
      credit_q <= (owed_q != '0);
    end
  end

  assign in_credit = credit_q;

endmodule
