// Engine slot: the working state of one loaded flow.
// A slot stages up to 16 of its flow's bytes with their end marks, hands them to the label unit two at a
// time, keeps the resulting labels in a two-entry queue for the step loop, and holds the flow's state and
// message byte count while it steps. The bytes stay counted in the flow table until they are labeled, so a
// slot can be emptied at any time once its queue and its steps in flight have drained. Each queued label
// carries its step's rule group, because a queue can hold the end of one message and the start of the next.
module rex_engine_slot
  import rex_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Load, capture and unload
  input  logic                     load,
  input  logic [CONTEXT_WIDTH-1:0] load_flow,
  input  logic [STATE_WIDTH-1:0]   capture_state,
  input  logic [23:0]              capture_count,
  input  logic                     capture_first,
  input  logic [COUNT_WIDTH-1:0]   capture_bytes,
  input  logic [OFFSET_WIDTH-1:0]  capture_offset,
  input  logic                     unload,

  // Byte writer
  input  logic                     deliver,
  input  logic [3:0]               deliver_bytes,
  input  logic                     deliver_end,

  // Byte fetch
  input  logic                     fetch_issue,
  input  logic                     fetch_merge,
  input  logic [3:0]               merge_bytes,
  input  logic [15:0]              merge_window,
  input  logic [63:0]              merge_data,
  input  logic [7:0]               merge_marks,

  // Label unit
  input  logic                     label_take,
  input  logic                     label_push,
  input  logic [LABEL_WIDTH-1:0]   push_label,
  input  logic [1:0]               push_group,
  input  logic                     push_first,
  input  logic                     push_pad,
  input  logic [7:0]               push_byte0,
  input  logic [7:0]               push_byte1,

  // Step loop
  input  logic                     active,
  input  logic                     standby_loaded,
  input  logic                     move,
  input  logic                     step_issue,
  input  logic                     turn,
  input  logic                     step_done,
  input  logic [STATE_WIDTH-1:0]   step_state,
  input  logic                     step_at_start,
  input  logic                     count_write,
  input  logic [23:0]              count_value,

  // Status
  output logic                     valid,
  output logic                     loading,
  output logic                     leaving,
  output logic [CONTEXT_WIDTH-1:0] flow,
  output logic [STATE_WIDTH-1:0]   state,
  output logic                     at_start,
  output logic [23:0]              message_count,
  output logic                     next_first,
  output logic [4:0]               staged,
  output logic [3:0]               tail,
  output logic [7:0]               head_byte0,
  output logic [7:0]               head_byte1,
  output logic                     head_end,
  output logic                     label_ready,
  output logic [COUNT_WIDTH-1:0]   unfetched,
  output logic [OFFSET_WIDTH-1:0]  fetch_offset,
  output logic                     fetching,
  output logic [3:0]               fetch_size,
  output logic                     empty_queue,
  output logic                     one_queued,
  output logic                     queue_valid,
  output logic [LABEL_WIDTH-1:0]   queue_label,
  output logic [1:0]               queue_group,
  output logic                     queue_first,
  output logic                     queue_pad,
  output logic [7:0]               queue_byte0,
  output logic [7:0]               queue_byte1,
  output logic                     ending,
  output logic                     drains,
  output logic                     drained
);

  localparam int ENTRY_WIDTH = LABEL_WIDTH + 20;
  localparam int PREEMPT_TURNS = 64;
  localparam int TURN_COUNT_WIDTH = $clog2(PREEMPT_TURNS) + 1;

  logic                        valid_q;
  logic                        loading_q;
  logic                        leaving_q;
  logic [CONTEXT_WIDTH-1:0]    flow_q;
  logic [STATE_WIDTH-1:0]      state_q;
  logic                        at_start_q;
  logic [23:0]                 count_q;
  logic                        next_first_q;
  logic [15:0][7:0]            byte_q;
  logic [15:0]                 mark_q;
  logic [4:0]                  staged_q;
  logic [COUNT_WIDTH-1:0]      unfetched_q;
  logic [OFFSET_WIDTH-1:0]     fetch_offset_q;
  logic                        fetching_q;
  logic [1:0][ENTRY_WIDTH-1:0] entry_q;
  logic                        head_q;
  logic [1:0]                  queued_q;
  logic [1:0]                  reserved_q;
  logic [TURN_COUNT_WIDTH-1:0] turns_q;

  // Staging ring: a fetched word lands behind the staged bytes, each byte behind its own clock gate, and
  // labeled bytes leave by moving the ring's first position
  logic [3:0]       first_q;
  logic [1:0]       pop;
  logic [4:0]       merge_end;
  logic [4:0]       staged_next;
  logic [4:0]       remaining;
  logic             end_here;
  logic             end_staged;
  logic             end_consumed;
  logic [3:0]       end_position;
  logic [3:0]       second;
  logic [3:0]       third;
  logic             head_end_q;

  assign second = first_q + 4'd1;
  assign pop = label_take ? (head_end_q ? 2'd1 : 2'd2) : 2'd0;
  assign merge_end = staged_q + {1'b0, merge_bytes};

  for (genvar j = 0; j < 16; j++) begin : g_byte
    logic       byte_clock;
    logic [7:0] value_q;

    rex_clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch_merge && merge_window[j]),
      .test_enable (scan_en),
      .clk_gated   (byte_clock)
    );

    always_ff @(posedge byte_clock) begin
      value_q <= merge_data[8*(j%8) +: 8];
    end

    assign byte_q[j] = value_q;
  end

  // The label choice arrives late, so both counts are formed ahead and it only selects
  logic [4:0] staged_base;

  assign staged_base = fetch_merge ? merge_end : staged_q;
  assign staged_next = label_take ? (head_end_q ? staged_base - 5'd1 : staged_base - 5'd2) : staged_base;

  // Late message end. The writer holds it back while a fetch is in flight, so the flow's last byte is
  // either still in the buffer (its end mark is written there), staged here, or already labeled.
  assign remaining = staged_q - {3'b000, pop};
  assign end_here = deliver && deliver_end && !loading_q && !fetching_q && (unfetched_q == '0);
  assign end_staged = end_here && (remaining != 5'd0);
  assign end_consumed = (end_here && (remaining == 5'd0)) || (deliver && deliver_end && loading_q && (capture_bytes == '0));
  assign end_position = first_q + staged_q[3:0] - 4'd1;

  // The mark at the ring's first position is kept in its own register, so the label choice does not
  // wait for a 16-way select
  logic [15:0] mark_next;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (fetch_merge && merge_window[j]) begin
        mark_next[j] = merge_marks[j%8];
      end else if (end_staged && (end_position == 4'(j))) begin
        mark_next[j] = 1'b1;
      end else begin
        mark_next[j] = mark_q[j];
      end
    end
  end

  assign third = first_q + 4'd2;

  always_ff @(posedge clk) begin
    mark_q <= mark_next;
    if (!label_take) begin
      head_end_q <= mark_next[first_q];
    end else if (head_end_q) begin
      head_end_q <= mark_next[second];
    end else begin
      head_end_q <= mark_next[third];
    end
  end

  // Next fetch: to the end of the buffer word, at most the bytes not yet fetched
  logic [3:0] fetch_bytes;
  logic [3:0] word_room;

  assign word_room = 4'd8 - {1'b0, fetch_offset_q[2:0]};
  assign fetch_bytes = (unfetched_q < COUNT_WIDTH'(word_room)) ? 4'(unfetched_q) : word_room;
  assign fetch_size = fetch_bytes;

  // Occupancy, fetch bookkeeping and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      loading_q <= 1'b0;
      leaving_q <= 1'b0;
      staged_q <= '0;
      first_q <= '0;
      unfetched_q <= '0;
      fetching_q <= 1'b0;
      queued_q <= '0;
      reserved_q <= '0;
      head_q <= 1'b0;
      next_first_q <= 1'b1;
      at_start_q <= 1'b0;
      turns_q <= '0;
    end else begin
      loading_q <= load;
      if (load) begin
        valid_q <= 1'b1;
      end else if (unload) begin
        valid_q <= 1'b0;
      end

      if (label_take) begin
        first_q <= head_end_q ? second : third;
      end

      if (loading_q) begin
        staged_q <= '0;
        unfetched_q <= capture_bytes + (deliver ? COUNT_WIDTH'(deliver_bytes) : '0);
        next_first_q <= capture_first || end_consumed;
        at_start_q <= 1'b0;
      end else begin
        staged_q <= staged_next;
        unfetched_q <= unfetched_q + (deliver ? COUNT_WIDTH'(deliver_bytes) : '0) - (fetch_issue ? COUNT_WIDTH'(fetch_bytes) : '0);
        if (label_take) begin
          next_first_q <= head_end_q || mark_q[second] || end_consumed;
        end else if (end_consumed) begin
          next_first_q <= 1'b1;
        end
        if (step_done) begin
          at_start_q <= step_at_start;
        end
      end

      if (fetch_issue) begin
        fetching_q <= 1'b1;
      end else if (fetch_merge) begin
        fetching_q <= 1'b0;
      end

      queued_q <= queued_q + {1'b0, label_push} - {1'b0, step_issue};
      reserved_q <= reserved_q + {1'b0, label_take} - {1'b0, step_issue};
      if (step_issue) begin
        head_q <= !head_q;
      end

      // Turns of the read loop, a step's and each of its hops', so that a flow's share is port time
      if (loading_q) begin
        turns_q <= '0;
      end else if (turn && !turns_q[TURN_COUNT_WIDTH-1]) begin
        turns_q <= turns_q + 1'b1;
      end

      if (!valid_q || loading_q) begin
        leaving_q <= 1'b0;
      end else if ((active && standby_loaded && turns_q[TURN_COUNT_WIDTH-1]) || move) begin
        leaving_q <= 1'b1;
      end
    end
  end

  // Flow, state and offsets
  logic [COUNT_WIDTH-1:0]  fetch_end;
  logic [OFFSET_WIDTH-1:0] offset_after_fetch;

  assign fetch_end = COUNT_WIDTH'(fetch_offset_q) + COUNT_WIDTH'(fetch_bytes);
  assign offset_after_fetch = (fetch_end >= COUNT_WIDTH'(REGION_BYTES)) ? OFFSET_WIDTH'(fetch_end - COUNT_WIDTH'(REGION_BYTES)) : OFFSET_WIDTH'(fetch_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_q <= '0;
      state_q <= '0;
      count_q <= '0;
      fetch_offset_q <= '0;
    end else begin
      if (load) begin
        flow_q <= load_flow;
      end

      if (loading_q) begin
        state_q <= capture_state;
        count_q <= capture_count;
        fetch_offset_q <= capture_offset;
      end else begin
        if (step_done) begin
          state_q <= step_state;
        end
        if (count_write) begin
          count_q <= count_value;
        end
        if (fetch_issue) begin
          fetch_offset_q <= offset_after_fetch;
        end
      end
    end
  end

  // Label queue: two entries, each behind its own clock gate
  logic [1:0] entry_write;
  logic       free_entry;

  assign free_entry = head_q ^ queued_q[0];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                   entry_clock;
    logic [ENTRY_WIDTH-1:0] entry_value;

    assign entry_write[e] = label_push && (free_entry == 1'(e));

    rex_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= {push_group, push_byte1, push_byte0, push_pad, push_first, push_label};
    end

    assign entry_q[e] = entry_value;
  end

  // Status
  assign valid = valid_q;
  assign loading = loading_q;
  assign leaving = leaving_q;
  assign flow = flow_q;
  assign state = state_q;
  assign at_start = at_start_q;
  assign message_count = count_q;
  assign next_first = next_first_q;
  assign staged = staged_q;
  assign head_byte0 = byte_q[first_q];
  assign head_byte1 = byte_q[second];
  assign head_end = head_end_q;
  assign label_ready = (staged_q >= 5'd2) || ((staged_q == 5'd1) && head_end_q);
  assign tail = first_q + staged_q[3:0];
  assign unfetched = unfetched_q;
  assign fetch_offset = fetch_offset_q;
  assign fetching = fetching_q;
  assign empty_queue = (reserved_q == 2'd0) || ((reserved_q == 2'd1) && step_issue);
  assign one_queued = ((reserved_q == 2'd1) && !step_issue) || ((reserved_q == 2'd2) && step_issue);
  assign queue_valid = (queued_q != 2'd0);
  assign {queue_group, queue_byte1, queue_byte0, queue_pad, queue_first, queue_label} = entry_q[head_q];

  // Nothing left to label and nothing queued; a leaving slot drops its staged bytes
  logic spent;

  assign spent = valid_q && !loading_q && !fetching_q && (leaving_q || ((unfetched_q == '0) && !label_ready));
  assign drained = spent && (reserved_q == 2'd0);

  // Drained in the next cycle, for the phase change: the step that the port issued a cycle ago takes the
  // last label, and nothing can arrive
  assign ending = spent && (reserved_q <= 2'd1);
  assign drains = spent && (reserved_q == 2'(step_issue)) && !label_take && !fetch_issue && !deliver;

endmodule
