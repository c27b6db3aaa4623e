// Engine read port: two stepping slots sharing one two-cycle loop over the transition banks.
// In the compare cycle the registered bank word is matched against the step's label, the next state is
// chosen and its bank request goes straight to the bank pins; in the read cycle the word comes back through
// the crossbar. Each phase of the loop steps one of the port's four slots and keeps it while its flow has
// steps left, then takes another loaded slot of the port. A default hop whose target sits in the
// default-target cache is resolved in the same compare cycle from label compares made during the read
// cycle, and so is a second hop from a cached word to the start state of the step's group.
module rex_engine_port
  import rex_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                run,
  input  logic                                room,

  // Slots of this port
  input  logic [3:0]                          slot_valid,
  input  logic [3:0]                          slot_loading,
  input  logic [3:0]                          slot_drained,
  input  logic [3:0]                          slot_drains,
  input  logic [3:0]                          slot_ending,
  input  logic [3:0]                          slot_at_start,
  input  logic [3:0][STATE_WIDTH-1:0]         slot_state,
  input  logic [3:0][23:0]                    slot_count,
  input  logic [3:0][CONTEXT_WIDTH-1:0]       slot_flow,
  input  logic [3:0]                          queue_valid,
  input  logic [3:0][LABEL_WIDTH-1:0]         queue_label,
  input  logic [3:0][1:0]                     queue_group,
  input  logic [3:0]                          queue_first,
  input  logic [3:0]                          queue_pad,
  input  logic [3:0][7:0]                     queue_byte0,
  input  logic [3:0][7:0]                     queue_byte1,

  // Label on its way into a slot's queue
  input  logic [3:0]                          push,
  input  logic [LABEL_WIDTH-1:0]              push_label,
  input  logic [1:0]                          push_group,
  input  logic                                push_first,
  input  logic                                push_pad,
  input  logic [7:0]                          push_byte0,
  input  logic [7:0]                          push_byte1,

  // Start states and default-target cache
  input  logic [GROUPS-1:0][STATE_WIDTH-1:0]  start_state,
  input  logic [7:0]                          cache_valid,
  input  logic [7:0][STATE_WIDTH-1:0]         cache_tag,
  input  logic [7:0][61:0]                    cache_word,
  input  logic [7:0][GROUPS-1:0]              cache_to_start,
  input  logic [7:0]                          cache_write,

  // Banks
  output logic [7:0]                          bank_request,
  output logic [7:0]                          bank_address,
  input  logic                                lost,
  input  logic [7:0][63:0]                    bank_data,

  // Table access and cache fill (port 0 only)
  input  logic                                aux_valid,
  input  logic                                aux_write,
  input  logic [7:0]                          aux_bank,
  input  logic [7:0]                          aux_address,
  output logic [63:0]                         word,
  output logic                                word_aux,
  output logic                                insert_valid,
  output logic [STATE_WIDTH-1:0]              insert_tag,

  // Slot control
  output logic [1:0][1:0]                     phase_slot,
  output logic [3:0]                          active,
  output logic                                standby_loaded,
  output logic [3:0]                          next_up,
  output logic [3:0]                          inflight,
  output logic [3:0]                          step_issue,
  output logic [3:0]                          turn,
  output logic [3:0]                          step_done,
  output logic [STATE_WIDTH-1:0]              step_state,
  output logic                                step_at_start,
  output logic [3:0]                          count_write,
  output logic [23:0]                         count_value,

  // Completed steps
  output logic                                record_valid,
  output logic [RECORD_WIDTH-1:0]             record,
  output logic                                done,
  output logic [1:0]                          done_bytes,
  output logic [1:0]                          done_hops,
  output logic                                done_error
);

  // Read cycle registers
  logic [1:0]              read_slot;
  logic                    read_busy;
  logic                    read_aux;
  logic [7:0]              read_bank;
  logic [GROUPS-1:0]       read_start;
  logic [STATE_WIDTH-1:0]  read_address;
  logic [LABEL_WIDTH-1:0]  read_label;
  logic [1:0]              read_group;
  logic                    read_first;
  logic                    read_pad;
  logic [7:0]              read_byte0;
  logic [7:0]              read_byte1;
  logic [1:0]              read_hops;
  logic                    read_insert;

  // Compare cycle registers
  logic [1:0]              compare_slot;
  logic                    compare_busy;
  logic                    compare_word;
  logic                    compare_retry;
  logic                    compare_aux;
  logic [STATE_WIDTH-1:0]  compare_address;
  logic [LABEL_WIDTH-1:0]  compare_label;
  logic [1:0]              compare_group;
  logic                    compare_first;
  logic                    compare_pad;
  logic [7:0]              compare_byte0;
  logic [7:0]              compare_byte1;
  logic [1:0]              compare_hops;
  logic                    compare_insert;
  logic [63:0]             word_q;
  logic [7:0]              cached_match_a;
  logic [7:0]              cached_match_b;
  logic [7:0]              cached_stable;

  // Completion registers
  logic                    done_q;
  logic [3:0]              issue_q;
  logic [3:0]              turn_q;
  logic [1:0]              done_slot;
  logic [1:0]              done_group;
  logic                    done_fail;
  logic [23:0]             done_base;
  logic [STATE_WIDTH-1:0]  done_state;
  logic [1:0]              done_mask;
  logic                    done_pad;
  logic [7:0]              done_byte0;
  logic [7:0]              done_byte1;
  logic [1:0]              done_hops_q;
  logic                    done_error_q;

  // Slots of the phase in its compare cycle and of the one in its read cycle, which swap every cycle
  logic [1:0]              slot_q;
  logic [1:0]              next_slot_q;

  // Slot of the phase in its compare cycle. A label that reaches an empty queue in this cycle is taken from
  // the push, a cycle before the queue shows it.
  logic [1:0]              slot;
  logic                    chained;
  logic                    queued;
  logic                    head_valid;
  logic [LABEL_WIDTH-1:0]  head_label;
  logic [1:0]              head_group;
  logic                    head_first;
  logic                    head_pad;
  logic [7:0]              head_byte0;
  logic [7:0]              head_byte1;
  logic                    usable;
  logic                    take_head;
  logic [STATE_WIDTH-1:0]  group_start;

  assign slot = slot_q;
  assign chained = compare_busy && (compare_slot == slot);
  assign queued = queue_valid[slot];
  assign head_valid = queued || push[slot];
  assign head_label = queued ? queue_label[slot] : push_label;
  assign head_group = queued ? queue_group[slot] : push_group;
  assign head_first = queued ? queue_first[slot] : push_first;
  assign head_pad = queued ? queue_pad[slot] : push_pad;
  assign head_byte0 = queued ? queue_byte0[slot] : push_byte0;
  assign head_byte1 = queued ? queue_byte1[slot] : push_byte1;
  assign usable = slot_valid[slot] && !slot_loading[slot];
  assign take_head = run && room && usable && head_valid;
  assign group_start = start_state[compare_group];

  // Label compares on the bank word
  logic                    match_a;
  logic                    match_b;
  logic                    take;
  logic                    has_default;
  logic [STATE_WIDTH-1:0]  default_state;
  logic                    hop_allowed;
  logic [STATE_WIDTH-1:0]  next_a;
  logic [STATE_WIDTH-1:0]  next_b;

  assign match_a = compare_word && (word_q[WORD_LABEL_A +: LABEL_WIDTH] == compare_label);
  assign match_b = compare_word && (word_q[WORD_LABEL_B +: LABEL_WIDTH] == compare_label);
  assign take = match_a || match_b;
  assign has_default = word_q[WORD_HAS_DEFAULT];
  assign default_state = word_q[WORD_DEFAULT +: STATE_WIDTH];
  assign hop_allowed = has_default && (compare_hops != 2'd2);
  assign next_a = word_q[WORD_NEXT_A +: STATE_WIDTH];
  assign next_b = word_q[WORD_NEXT_B +: STATE_WIDTH];

  // Second hop to the group's start state. A cached word that misses the label and whose default is that
  // start state takes the cached start word's transition. Every term comes from registers, so the tag hit
  // only selects it like a transition of the cached word itself.
  logic [2:0]             start_entry;
  logic                   start_a;
  logic                   start_ready;
  logic [STATE_WIDTH-1:0] start_next;
  logic [1:0]             start_mask;
  logic [7:0]             start_link;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [61:0]            start_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign start_entry = {1'b0, compare_group};
  assign start_word = cache_word[start_entry];
  assign start_a = cached_match_a[start_entry];
  assign start_ready = (cached_match_a[start_entry] || cached_match_b[start_entry]) && cache_valid[start_entry]
                    && cached_stable[start_entry] && (compare_hops == 2'd0);
  assign start_next = start_a ? start_word[WORD_NEXT_A +: STATE_WIDTH] : start_word[WORD_NEXT_B +: STATE_WIDTH];
  assign start_mask = start_a ? start_word[WORD_MASK_A +: 2] : start_word[WORD_MASK_B +: 2];

  for (genvar e = 0; e < 8; e++) begin : g_start_link
    assign start_link[e] = start_ready && cache_to_start[e][compare_group]
                        && !cached_match_a[e] && !cached_match_b[e];
  end

  // Default pointer against the cache tags, beside the label compares
  logic [7:0]              tag_hit;
  logic [7:0]              hit_a;
  logic [7:0]              hit_b;
  logic [7:0]              hit_start;
  logic                    cached;
  logic                    cached_take;
  logic                    cached_has_default;
  logic [STATE_WIDTH-1:0]  cached_next;
  logic [7:0]              cached_next_bank;
  logic [1:0]              cached_mask;
  logic [STATE_WIDTH-1:0]  cached_default;
  logic [7:0]              cached_default_bank;

  logic [61:0] entry;

  always_comb begin
    entry = '0;
    cached_next = '0;
    cached_next_bank = '0;
    cached_mask = '0;
    cached_default = '0;
    cached_default_bank = '0;
    cached_has_default = 1'b0;
    for (int e = 0; e < 8; e++) begin
      entry = cache_word[e];
      tag_hit[e] = cache_valid[e] && cached_stable[e] && (cache_tag[e] == default_state);
      hit_a[e] = tag_hit[e] && cached_match_a[e];
      hit_b[e] = tag_hit[e] && !cached_match_a[e] && cached_match_b[e];
      hit_start[e] = tag_hit[e] && start_link[e];
      cached_next |= {STATE_WIDTH{hit_a[e]}} & entry[WORD_NEXT_A +: STATE_WIDTH];
      cached_next |= {STATE_WIDTH{hit_b[e]}} & entry[WORD_NEXT_B +: STATE_WIDTH];
      cached_next |= {STATE_WIDTH{hit_start[e]}} & start_next;
      cached_next_bank |= {8{hit_a[e]}} & (8'd1 << entry[WORD_NEXT_A +: 3]);
      cached_next_bank |= {8{hit_b[e]}} & (8'd1 << entry[WORD_NEXT_B +: 3]);
      cached_next_bank |= {8{hit_start[e]}} & (8'd1 << start_next[2:0]);
      cached_mask |= {2{hit_a[e]}} & entry[WORD_MASK_A +: 2];
      cached_mask |= {2{hit_b[e]}} & entry[WORD_MASK_B +: 2];
      cached_mask |= {2{hit_start[e]}} & start_mask;
      cached_default |= {STATE_WIDTH{tag_hit[e]}} & entry[WORD_DEFAULT +: STATE_WIDTH];
      cached_default_bank |= {8{tag_hit[e]}} & (8'd1 << entry[WORD_DEFAULT +: 3]);
      cached_has_default |= tag_hit[e] && entry[WORD_HAS_DEFAULT];
    end
  end

  assign cached = |tag_hit;
  assign cached_take = |(hit_a | hit_b | hit_start);

  // Outcome of the compare cycle
  logic miss;
  logic hop_bank;
  logic via_cache;
  logic done_cached;
  logic second_hop;
  logic fail_cached;
  logic fail_word;
  logic complete;
  logic fail;

  assign miss = compare_word && !take;
  assign hop_bank = miss && hop_allowed && !cached;
  assign via_cache = miss && hop_allowed && cached;
  assign done_cached = via_cache && cached_take;
  assign second_hop = via_cache && !cached_take && cached_has_default && (compare_hops == 2'd0);
  assign fail_cached = via_cache && !cached_take && !(cached_has_default && (compare_hops == 2'd0));
  assign fail_word = miss && !hop_allowed;
  assign complete = take || done_cached || fail_cached || fail_word;
  assign fail = fail_cached || fail_word;

  // Next read: one-hot select of the candidates, then the bank decode
  logic issue_new;
  logic use_start;
  logic select_start;
  logic select_a;
  logic select_b;
  logic select_cached;
  logic select_state;
  logic select_default;
  logic select_second;
  logic select_retry;
  logic [7:0] request;
  logic [STATE_WIDTH-1:0] address;

  // A chained step's own outcome completes it and rules out a failure, so its three selects need neither
  // the completion nor the failure term, which keeps those late signals off the bank pins
  assign issue_new = take_head && (complete || !compare_busy);
  assign use_start = head_first || (chained && fail) || (!chained && slot_at_start[slot]);
  assign select_start = issue_new && use_start;
  assign select_a = take_head && !head_first && chained && match_a;
  assign select_b = take_head && !head_first && chained && !match_a && match_b;
  assign select_cached = take_head && !head_first && chained && done_cached;
  assign select_state = issue_new && !head_first && !chained && !slot_at_start[slot];
  assign select_default = hop_bank;
  assign select_second = second_hop;
  assign select_retry = compare_retry;

  logic [STATE_WIDTH-1:0] idle_state;

  assign idle_state = slot_state[slot];
  assign request = ({8{select_a}} & (8'd1 << next_a[2:0]))
                 | ({8{select_b}} & (8'd1 << next_b[2:0]))
                 | ({8{select_cached}} & cached_next_bank)
                 | ({8{select_state}} & (8'd1 << idle_state[2:0]))
                 | ({8{select_default}} & (8'd1 << default_state[2:0]))
                 | ({8{select_second}} & cached_default_bank)
                 | ({8{select_retry}} & (8'd1 << compare_address[2:0]))
                 | ({8{aux_valid}} & aux_bank);

  assign address = ({STATE_WIDTH{select_a}} & next_a)
                 | ({STATE_WIDTH{select_b}} & next_b)
                 | ({STATE_WIDTH{select_cached}} & cached_next)
                 | ({STATE_WIDTH{select_state}} & idle_state)
                 | ({STATE_WIDTH{select_default}} & default_state)
                 | ({STATE_WIDTH{select_second}} & cached_default)
                 | ({STATE_WIDTH{select_retry}} & compare_address)
                 | ({STATE_WIDTH{aux_valid}} & {aux_address, 3'b000});

  assign bank_request = request;
  assign bank_address = address[STATE_WIDTH-1:3];

  // Result of a completed step
  logic [STATE_WIDTH-1:0] result_state;
  logic [1:0]             result_mask;
  logic [1:0]             result_hops;
  logic                   result_error;

  assign result_state = ({STATE_WIDTH{match_a}} & next_a)
                      | ({STATE_WIDTH{!match_a && match_b}} & next_b)
                      | ({STATE_WIDTH{done_cached}} & cached_next)
                      | ({STATE_WIDTH{fail}} & group_start);
  assign result_mask = ({2{match_a}} & word_q[WORD_MASK_A +: 2])
                     | ({2{!match_a && match_b}} & word_q[WORD_MASK_B +: 2])
                     | ({2{done_cached}} & cached_mask);
  assign result_hops = compare_hops + {1'b0, done_cached || fail_cached} + {1'b0, via_cache && (|hit_start)};
  assign result_error = (fail_word && has_default) || (fail_cached && cached_has_default);


  // Read cycle: crossbar into the word register, cache label compares for the next compare cycle
  logic [63:0] crossbar;

  always_comb begin
    crossbar = '0;
    for (int n = 0; n < 8; n++) begin
      crossbar |= {64{read_bank[n]}} & bank_data[n];
    end
    for (int g = 0; g < GROUPS; g++) begin
      crossbar |= {64{read_start[g]}} & {2'b00, cache_word[g]};
    end
  end

  logic [7:0]  match_a_next;
  logic [7:0]  match_b_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [61:0] compared;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    compared = '0;
    for (int e = 0; e < 8; e++) begin
      compared = cache_word[e];
      match_a_next[e] = (compared[WORD_LABEL_A +: LABEL_WIDTH] == read_label);
      match_b_next[e] = (compared[WORD_LABEL_B +: LABEL_WIDTH] == read_label);
    end
  end

  always_ff @(posedge clk) begin
    if ((read_busy && !lost) || read_aux) begin
      word_q <= crossbar;
    end
    cached_match_a <= match_a_next;
    cached_match_b <= match_b_next;
    cached_stable <= ~cache_write;
  end

  // Load order of the slots: bit 4i+j is set while slot i holds a flow loaded before slot j's
  logic [15:0] before_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      before_q <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (slot_loading[j]) begin
          for (int i = 0; i < 4; i++) begin
            before_q[4*i + j] <= (i != j);
            before_q[4*j + i] <= 1'b0;
          end
        end
      end
    end
  end

  // Phase change, made by the phase in its read cycle so that the two phases never take one slot. The phase
  // leaves a slot that will be drained in its compare cycle, and the new slot's first step issues as the
  // last step of the old one completes, unless its first label has not arrived yet. A slot with a step in
  // flight is not taken, because its state is not written back yet. The flow loaded first goes first, so a
  // flow that gave way and was loaded again waits behind the flows that stood by before it.
  logic [1:0] current;
  logic [3:0] candidate;
  logic [3:0] oldest;
  logic       switch_phase;
  logic [1:0] switch_slot;

  assign current = next_slot_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate[i] = slot_valid[i] && !slot_loading[i] && !slot_drained[i] && !inflight[i]
                  && (slot_q != 2'(i)) && (current != 2'(i));
    end
    for (int i = 0; i < 4; i++) begin
      oldest[i] = candidate[i];
      for (int k = 0; k < 4; k++) begin
        oldest[i] = oldest[i] && !(candidate[k] && before_q[4*k + i]);
      end
    end
    switch_slot = '0;
    for (int i = 0; i < 4; i++) begin
      switch_slot |= {2{oldest[i]}} & 2'(i);
    end
  end

  assign switch_phase = (!slot_valid[current] || slot_drained[current] || slot_drains[current]) && (|candidate);

  // Standby slot that a phase will take next, which the label unit serves ahead of refills
  logic freeing;

  assign freeing = !slot_valid[slot_q] || slot_ending[slot_q] || !slot_valid[current] || slot_ending[current];
  assign next_up = oldest & {4{freeing}};

  // Loop registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_aux <= 1'b0;
      read_bank <= '0;
      read_start <= '0;
      compare_busy <= 1'b0;
      compare_word <= 1'b0;
      compare_retry <= 1'b0;
      compare_aux <= 1'b0;
      slot_q <= 2'd0;
      next_slot_q <= 2'd2;
    end else begin
      read_busy <= issue_new || hop_bank || second_hop || compare_retry;
      read_aux <= aux_valid && !aux_write;
      read_bank <= request;
      read_start <= {GROUPS{select_start}} & GROUPS'(1 << head_group);

      compare_busy <= read_busy;
      compare_word <= read_busy && !lost;
      compare_retry <= read_busy && lost;
      compare_aux <= read_aux;

      slot_q <= switch_phase ? switch_slot : next_slot_q;
      next_slot_q <= slot_q;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= address;
    read_slot <= issue_new ? slot : compare_slot;
    if (issue_new) begin
      read_label <= head_label;
      read_group <= head_group;
      read_first <= head_first;
      read_pad <= head_pad;
      read_byte0 <= head_byte0;
      read_byte1 <= head_byte1;
      read_hops <= 2'd0;
      read_insert <= 1'b0;
    end else begin
      read_label <= compare_label;
      read_group <= compare_group;
      read_first <= compare_first;
      read_pad <= compare_pad;
      read_byte0 <= compare_byte0;
      read_byte1 <= compare_byte1;
      read_hops <= second_hop ? 2'd2 : (compare_hops + {1'b0, hop_bank});
      read_insert <= hop_bank || second_hop || compare_insert;
    end

    compare_slot <= read_slot;
    compare_address <= read_address;
    compare_label <= read_label;
    compare_group <= read_group;
    compare_first <= read_first;
    compare_pad <= read_pad;
    compare_byte0 <= read_byte0;
    compare_byte1 <= read_byte1;
    compare_hops <= read_hops;
    compare_insert <= read_insert;
  end

  // Completion stage: slot updates, message byte count and match record. The slot sees its label taken
  // and its step finished a cycle late, in time for the phase's next compare cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      issue_q <= '0;
      turn_q <= '0;
    end else begin
      done_q <= complete;
      for (int i = 0; i < 4; i++) begin
        issue_q[i] <= issue_new && (slot == 2'(i));
        turn_q[i] <= (issue_new && (slot == 2'(i))) || ((hop_bank || second_hop) && (compare_slot == 2'(i)));
      end
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= compare_slot;
    done_group <= compare_group;
    done_fail <= fail;
    done_base <= compare_first ? 24'd0 : slot_count[compare_slot];
    done_state <= result_state;
    done_mask <= result_mask;
    done_pad <= compare_pad;
    done_byte0 <= compare_byte0;
    done_byte1 <= compare_byte1;
    done_hops_q <= result_hops;
    done_error_q <= result_error;
  end

  logic [23:0] message_count;

  // Add one or two bytes. Each bit flips when every bit between it and the added one is set; the test is
  // split into nibbles, so no carry runs through all 24 bits.
  logic [23:0] addend_mask;
  logic [4:0]  nibble_full;
  logic [5:0]  carry_in;

  assign addend_mask = done_pad ? 24'hffffff : 24'hfffffe;
  assign carry_in[0] = 1'b1;

  for (genvar n = 1; n < 6; n++) begin : g_carry
    assign carry_in[n] = &nibble_full[n-1:0];
  end

  always_comb begin
    for (int n = 0; n < 5; n++) begin
      nibble_full[n] = &(done_base[4*n +: 4] | ~addend_mask[4*n +: 4]);
    end
    message_count[0] = done_base[0] ^ done_pad;
    for (int i = 1; i < 24; i++) begin
      message_count[i] = done_base[i] ^ (carry_in[i/4] && (&(done_base[4*(i/4) +: 4] | ~(addend_mask[4*(i/4) +: 4] & 4'((1 << (i % 4)) - 1)))));
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_count
    assign count_write[i] = done_q && (done_slot == 2'(i));
  end

  assign step_issue = issue_q;
  assign turn = turn_q;
  assign step_done = count_write;
  assign step_state = done_state;
  assign step_at_start = done_fail;

  assign count_value = message_count;

  always_comb begin
    record = '0;
    record[RECORD_COUNT +: 24] = message_count;
    record[RECORD_SECOND_BYTE +: 8] = done_byte1;
    record[RECORD_FIRST_BYTE +: 8] = done_byte0;
    record[RECORD_MASK +: 2] = done_mask;
    record[RECORD_STATE +: STATE_WIDTH] = done_state;
    record[RECORD_GROUP +: 2] = done_group;
    record[RECORD_CONTEXT +: CONTEXT_WIDTH] = slot_flow[done_slot];
  end

  assign record_valid = done_q && (done_mask != 2'd0);
  assign done = done_q;
  assign done_bytes = done_pad ? 2'd1 : 2'd2;
  assign done_hops = done_hops_q;
  assign done_error = done_error_q;

  // Slot status for the scheduler
  logic [3:0] standby;

  for (genvar i = 0; i < 4; i++) begin : g_status
    assign active[i] = (slot_q == 2'(i)) || (next_slot_q == 2'(i));
    assign standby[i] = slot_valid[i] && !slot_loading[i] && !slot_drained[i] && !active[i];
    assign inflight[i] = (read_busy && (read_slot == 2'(i)))
                       || (compare_busy && (compare_slot == 2'(i)))
                       || (done_q && (done_slot == 2'(i)));
  end

  assign phase_slot = {next_slot_q, slot_q};
  assign standby_loaded = |standby;
  assign word = word_q;
  assign word_aux = compare_aux;
  assign insert_valid = compare_word && compare_insert;
  assign insert_tag = compare_address;

endmodule
