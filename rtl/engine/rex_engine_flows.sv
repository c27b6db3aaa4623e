// Flow table, flow scheduler and context store.
// For every flow the table counts the buffered bytes that are not yet labeled and keeps the region's write
// pointer, so the read offset of a waiting flow is the write pointer less that count. A flow with a
// complete step that is not in a slot waits; waiting flows are loaded in round-robin order into free slots,
// and a slot that has drained is unloaded back into the context store, one of each per cycle at most.
// The table also gives every label its rule group, that of the beat which carried its message's first byte.
module rex_engine_flows
  import rex_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             run,
  input  logic                             restart,
  input  logic                             discard,

  // Byte writer
  input  logic [CONTEXT_WIDTH-1:0]         head_flow,
  output logic [FLOWS-1:0]                 flow_room,
  output logic [COUNT_WIDTH-1:0]           flow_count,
  output logic [OFFSET_WIDTH-1:0]          flow_pointer,
  input  logic                             write_valid,
  input  logic [CONTEXT_WIDTH-1:0]         write_flow,
  input  logic [3:0]                       write_bytes,
  input  logic [OFFSET_WIDTH-1:0]          write_pointer,
  input  logic                             write_tail,
  input  logic [1:0]                       write_group,
  input  logic                             end_marked,
  input  logic                             end_pending,

  // Label unit
  input  logic                             pop_valid,
  input  logic [CONTEXT_WIDTH-1:0]         pop_flow,
  input  logic                             pop_pad,
  input  logic                             pop_first,
  output logic [1:0]                       pop_group,

  // Slots
  input  logic [7:0]                       slot_valid,
  input  logic [7:0]                       slot_busy,
  input  logic [7:0][CONTEXT_WIDTH-1:0]    slot_flow,
  input  logic [7:0][STATE_WIDTH-1:0]      slot_state,
  input  logic [7:0][23:0]                 slot_count,
  input  logic [7:0]                       slot_first,
  input  logic [7:0]                       unload_ready,
  input  logic [7:0]                       unload_hold,
  output logic [7:0]                       load,
  output logic [CONTEXT_WIDTH-1:0]         load_flow,
  output logic [7:0]                       unload,
  output logic [STATE_WIDTH-1:0]           capture_state,
  output logic [23:0]                      capture_count,
  output logic                             capture_first,
  output logic [COUNT_WIDTH-1:0]           capture_bytes,
  output logic [OFFSET_WIDTH-1:0]          capture_offset,
  output logic                             any_ready,
  output logic                             any_loaded
);

  localparam int WORD_WIDTH = 1 + 24 + STATE_WIDTH;

  logic [FLOWS-1:0][COUNT_WIDTH-1:0]  count_q;
  logic [FLOWS-1:0][OFFSET_WIDTH-1:0] pointer_q;
  logic [FLOWS-1:0]                   tail_q;
  logic [FLOWS-1:0]                   pending_q;
  logic [FLOWS-1:0]                   loaded_q;

  logic                               load_now;
  logic                               popped_q;
  logic [CONTEXT_WIDTH-1:0]           popped_flow_q;
  logic                               popped_pad_q;
  logic                               popped_first_q;
  logic [CONTEXT_WIDTH-1:0]           candidate_q;
  logic                               capture_q;
  logic [CONTEXT_WIDTH-1:0]           capture_flow_q;
  logic                               store_q;
  logic [CONTEXT_WIDTH-1:0]           store_flow_q;
  logic [WORD_WIDTH-1:0]              store_word_q;

  assign flow_count = count_q[head_flow];
  assign flow_pointer = pointer_q[head_flow];

  // Regions with free space, for the writer's choice of its next beat
  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      flow_room[f] = (count_q[f] < COUNT_WIDTH'(REGION_BYTES));
    end
  end

  // Table: at most the writer's flow and the label unit's flow change in a cycle, so both new counts are
  // formed once and each flow only selects. Labeled bytes leave the count a cycle late to keep the label
  // choice off this path; the count is then briefly high, which only delays a write, and a slot never
  // unloads within a cycle of taking a label.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped_q <= 1'b0;
    end else begin
      popped_q <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    popped_flow_q <= pop_flow;
    popped_pad_q <= pop_pad;
    popped_first_q <= pop_first;
  end

  logic [COUNT_WIDTH-1:0]   pop_bytes;
  logic [COUNT_WIDTH-1:0] written_base;
  logic [COUNT_WIDTH-1:0] written_count;
  logic [COUNT_WIDTH-1:0] popped_count;

  assign pop_bytes = popped_pad_q ? COUNT_WIDTH'(1) : COUNT_WIDTH'(2);
  assign written_base = count_q[write_flow] - ((popped_q && (popped_flow_q == write_flow)) ? pop_bytes : '0);
  assign written_count = written_base + COUNT_WIDTH'(write_bytes);
  assign popped_count = count_q[popped_flow_q] - pop_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      pointer_q <= '0;
      tail_q <= '0;
      pending_q <= '1;
      loaded_q <= '0;
    end else begin
      for (int f = 0; f < FLOWS; f++) begin
        if (discard) begin
          count_q[f] <= '0;
          tail_q[f] <= 1'b0;
        end else begin
          if (write_valid && (write_flow == CONTEXT_WIDTH'(f))) begin
            count_q[f] <= written_count;
          end else if (popped_q && (popped_flow_q == CONTEXT_WIDTH'(f))) begin
            count_q[f] <= popped_count;
          end
          if (write_valid && (write_flow == CONTEXT_WIDTH'(f))) begin
            tail_q[f] <= write_tail;
          end else if (end_marked && (write_flow == CONTEXT_WIDTH'(f))) begin
            tail_q[f] <= 1'b1;
          end
        end

        if (write_valid && (write_flow == CONTEXT_WIDTH'(f))) begin
          pointer_q[f] <= write_pointer;
        end

        if (restart) begin
          pending_q[f] <= 1'b1;
        end else if (end_pending && (write_flow == CONTEXT_WIDTH'(f))) begin
          pending_q[f] <= 1'b1;
        end else if (capture_q && (capture_flow_q == CONTEXT_WIDTH'(f))) begin
          pending_q[f] <= 1'b0;
        end

        if (load_now && (candidate_q == CONTEXT_WIDTH'(f))) begin
          loaded_q[f] <= 1'b1;
        end else if (store_q && (store_flow_q == CONTEXT_WIDTH'(f))) begin
          loaded_q[f] <= 1'b0;
        end
      end
    end
  end

  // Rule groups. Every flow keeps the group of its latest beat, the group of the message being labeled and
  // the number of bytes to be labeled before the first byte of the latest group. A step that starts a
  // message once those bytes are labeled takes the latest group, and every other step the group of its
  // message. Software changes a tag's group only while its flow is idle, so a region holds at most one
  // change of group and every byte ahead of it came under the group before it, which a beat of a new group
  // therefore leaves as the message's group.
  logic [FLOWS-1:0][1:0]              group_q;
  logic [FLOWS-1:0][1:0]              message_q;
  logic [FLOWS-1:0][OFFSET_WIDTH-1:0] ahead_q;
  logic                               regroup;
  logic [OFFSET_WIDTH-1:0]            popped_ahead;
  logic                               reached;
  logic [OFFSET_WIDTH-1:0]            ahead_left;

  assign regroup = write_valid && (write_group != group_q[write_flow]);
  assign popped_ahead = ahead_q[popped_flow_q];
  assign reached = (popped_ahead == '0);
  assign ahead_left = (popped_ahead > OFFSET_WIDTH'(pop_bytes)) ? popped_ahead - OFFSET_WIDTH'(pop_bytes) : '0;

  // Group of the label in the map read, which follows its take by a cycle like the count
  assign pop_group = (popped_first_q && reached) ? group_q[popped_flow_q] : message_q[popped_flow_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q <= '0;
      message_q <= '0;
    end else begin
      for (int f = 0; f < FLOWS; f++) begin
        if (write_valid && (write_flow == CONTEXT_WIDTH'(f))) begin
          group_q[f] <= write_group;
        end

        if ((regroup && (write_flow == CONTEXT_WIDTH'(f)))
            || (popped_q && popped_first_q && reached && (popped_flow_q == CONTEXT_WIDTH'(f)))) begin
          message_q[f] <= group_q[f];
        end
      end
    end
  end

  // Discarded bytes are no longer ahead of the change
  always_ff @(posedge clk) begin
    for (int f = 0; f < FLOWS; f++) begin
      if (!rst_n || discard) begin
        ahead_q[f] <= '0;
      end else if (regroup && (write_flow == CONTEXT_WIDTH'(f))) begin
        ahead_q[f] <= OFFSET_WIDTH'(written_base);
      end else if (popped_q && (popped_flow_q == CONTEXT_WIDTH'(f))) begin
        ahead_q[f] <= ahead_left;
      end
    end
  end

  // Waiting flows: a complete step buffered and no slot
  logic [FLOWS-1:0] ready;

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      ready[f] = !loaded_q[f] && ((count_q[f] >= COUNT_WIDTH'(2)) || ((count_q[f] == COUNT_WIDTH'(1)) && tail_q[f]));
    end
  end

  assign any_ready = |ready;
  assign any_loaded = |loaded_q;

  // Round robin from the flow after the last one loaded; the choice is registered a cycle ahead
  logic [CONTEXT_WIDTH-1:0] next_q;
  logic                     candidate_valid_q;
  logic [FLOWS-1:0]         after;
  logic [FLOWS-1:0]         search;
  logic [FLOWS-1:0]         first;
  logic [CONTEXT_WIDTH-1:0] pick;
  logic                     found_any;

  function automatic logic [FLOWS-1:0] lowest(input logic [FLOWS-1:0] request);
    logic seen;
    seen = 1'b0;
    for (int f = 0; f < FLOWS; f++) begin
      lowest[f] = request[f] && !seen;
      seen = seen || request[f];
    end
  endfunction

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      after[f] = ready[f] && (CONTEXT_WIDTH'(f) >= next_q);
    end
    search = (|after) ? after : ready;
    first = lowest(search);
    pick = '0;
    for (int f = 0; f < FLOWS; f++) begin
      pick |= {CONTEXT_WIDTH{first[f]}} & CONTEXT_WIDTH'(f);
    end
  end

  assign found_any = |ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      next_q <= '0;
    end else begin
      candidate_valid_q <= found_any && !load_now && !discard;
      if (load_now) begin
        next_q <= (candidate_q == CONTEXT_WIDTH'(FLOWS - 1)) ? '0 : candidate_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_q <= pick;
  end

  // Free slot, in the read port with fewer flows that have work. A port that holds a single such flow takes
  // the next one first, because two flows alone on different ports can step in the same cycles and then
  // collide on every read of a shared bank, while the two phases of one port never do. A drained slot is
  // not counted, since it is about to be unloaded.
  logic [7:0]      free;
  logic [1:0][2:0] port_flows;
  logic            second_port;
  logic [7:0]      preferred;
  logic [7:0]      choice;

  always_comb begin
    free = ~slot_valid;
    for (int p = 0; p < 2; p++) begin
      port_flows[p] = '0;
      for (int i = 0; i < 4; i++) begin
        port_flows[p] += 3'(slot_busy[4*p + i]);
      end
    end
    if (port_flows[0] == 3'd1) begin
      second_port = 1'b0;
    end else if (port_flows[1] == 3'd1) begin
      second_port = 1'b1;
    end else begin
      second_port = (port_flows[1] < port_flows[0]);
    end
    preferred = free & (second_port ? 8'hF0 : 8'h0F);
    choice = '0;
    for (int s = 7; s >= 0; s--) begin
      if ((|preferred) ? preferred[s] : free[s]) begin
        choice = '0;
        choice[s] = 1'b1;
      end
    end
  end

  assign load_now = run && candidate_valid_q && (|free);
  assign load = {8{load_now}} & choice;
  assign load_flow = candidate_q;

  // Unload, one slot a cycle. The slot is chosen a cycle ahead and checked again when it leaves, so the
  // writer's hold on it only gates the final step.
  logic [7:0] unload_choice_q;
  logic [7:0] unload_pick;

  always_comb begin
    unload_pick = '0;
    for (int s = 0; s < 8; s++) begin
      unload_pick[s] = unload_ready[s] && !unload_choice_q[s];
      for (int t = 0; t < s; t++) begin
        unload_pick[s] = unload_pick[s] && !(unload_ready[t] && !unload_choice_q[t]);
      end
    end
  end

  assign unload = unload_choice_q & unload_ready & ~unload_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      store_q <= 1'b0;
      unload_choice_q <= '0;
    end else begin
      unload_choice_q <= unload_pick;
      capture_q <= load_now;
      store_q <= |unload;
    end
  end

  always_ff @(posedge clk) begin
    capture_flow_q <= candidate_q;
    for (int s = 0; s < 8; s++) begin
      if (unload_choice_q[s]) begin
        store_flow_q <= slot_flow[s];
        store_word_q <= {slot_first[s], slot_count[s], slot_state[s]};
      end
    end
  end

  // Context store
  logic [WORD_WIDTH-1:0] read_word;

  rex_context_ram #(
    .DEPTH (FLOWS),
    .WIDTH (WORD_WIDTH)
  ) u_context (
    .clk           (clk),
    .read_enable   (load_now),
    .read_address  (candidate_q),
    .read_data     (read_word),
    .write_enable  (store_q),
    .write_address (store_flow_q),
    .write_data    (store_word_q),
    .write_mask    ({WORD_WIDTH{1'b1}})
  );

  // Capture, in the cycle after the load
  assign {capture_first, capture_count, capture_state} = {read_word[WORD_WIDTH-1] || pending_q[capture_flow_q], read_word[WORD_WIDTH-2:0]};
  assign capture_bytes = count_q[capture_flow_q];
  assign capture_offset = pointer_q[capture_flow_q] - OFFSET_WIDTH'(count_q[capture_flow_q]);

endmodule
