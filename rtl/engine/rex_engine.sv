// Jedburgh-REX engine: a two-byte-stride DFA over up to FLOWS interleaved flows.
// Beats are written into per-flow regions of the byte buffer; eight slots hold the flows being worked on,
// turn their bytes into labels through the class maps and step them through two read ports that share
// the eight transition banks. Matches leave through a 16-record FIFO against credits. Every port is
// registered next to its pin.
module rex_engine
  import rex_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  input  logic [CONTEXT_WIDTH-1:0] in_context,
  input  logic [1:0]               in_group,
  input  logic [4:0]               in_count,
  input  logic                     in_last,
  input  logic [127:0]             in_data,
  output logic                     in_credit,

  input  logic                     cfg_enable,
  output logic                     cfg_idle,
  input  logic                     cfg_request,
  input  logic                     cfg_write,
  input  logic [3:0]               cfg_table,
  input  logic [7:0]               cfg_index,
  input  logic [63:0]              cfg_write_data,
  output logic                     cfg_ack,
  output logic [63:0]              cfg_read_data,

  output logic                     match_valid,
  output logic [RECORD_WIDTH-1:0]  match_data,
  input  logic                     match_credit,

  output logic [2:0]               evt_bytes,
  output logic [1:0]               evt_steps,
  output logic [2:0]               evt_hops,
  output logic [1:0]               evt_matches,
  output logic [1:0]               evt_errors,

  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]               scan_out
);

  // Reset register at the pin; every synchronous reset inside the engine is timed from it
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Configuration and match credit port registers
  logic        enable_q;
  logic        request_q;
  logic        write_q;
  logic [3:0]  table_q;
  logic [7:0]  index_q;
  logic [63:0] write_data_q;
  logic        match_credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      request_q <= 1'b0;
      match_credit_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
      request_q <= cfg_request;
      match_credit_q <= match_credit;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= cfg_write;
    table_q <= cfg_table;
    index_q <= cfg_index;
    write_data_q <= cfg_write_data;
  end

  // Slot signals
  logic [7:0]                      slot_load;
  logic [7:0]                      slot_unload;
  logic [7:0]                      slot_valid;
  logic [7:0]                      slot_loading;
  logic [7:0]                      slot_leaving;
  logic [7:0][CONTEXT_WIDTH-1:0]   slot_flow;
  logic [7:0][STATE_WIDTH-1:0]     slot_state;
  logic [7:0]                      slot_at_start;
  logic [7:0][23:0]                slot_count;
  logic [7:0]                      slot_next_first;
  logic [7:0][4:0]                 slot_staged;
  logic [7:0][3:0]                 slot_tail;
  logic [7:0][7:0]                 slot_byte0;
  logic [7:0][7:0]                 slot_byte1;
  logic [7:0]                      slot_end;
  logic [7:0]                      slot_label_ready;
  logic [7:0][COUNT_WIDTH-1:0]     slot_unfetched;
  logic [7:0][OFFSET_WIDTH-1:0]    slot_offset;
  logic [7:0]                      slot_fetching;
  logic [7:0]                      slot_empty_queue;
  logic [7:0]                      slot_one_queued;
  logic [7:0]                      slot_queue_valid;
  logic [7:0][LABEL_WIDTH-1:0]     slot_queue_label;
  logic [7:0][1:0]                 slot_queue_group;
  logic [7:0]                      slot_queue_first;
  logic [7:0]                      slot_queue_pad;
  logic [7:0][7:0]                 slot_queue_byte0;
  logic [7:0][7:0]                 slot_queue_byte1;
  logic [7:0]                      slot_drained;
  logic [7:0]                      slot_drains;
  logic [7:0]                      slot_ending;
  logic [7:0]                      slot_next_up;
  logic [7:0]                      slot_active;
  logic [1:0]                      port_standby_loaded;
  logic [7:0]                      slot_move;
  logic [7:0]                      slot_inflight;
  logic [7:0]                      slot_step_issue;
  logic [7:0]                      slot_turn;
  logic [7:0]                      slot_step_done;
  logic [7:0]                      slot_count_write;
  logic [3:0][1:0]                 phase_slot;

  // Flow table, writer, fetch and label signals
  logic [CONTEXT_WIDTH-1:0]        load_flow;
  logic [STATE_WIDTH-1:0]          capture_state;
  logic [23:0]                     capture_count;
  logic                            capture_first;
  logic [COUNT_WIDTH-1:0]          capture_bytes;
  logic [OFFSET_WIDTH-1:0]         capture_offset;
  logic                            any_ready;
  logic                            any_loaded;

  logic [CONTEXT_WIDTH-1:0]        head_flow;
  logic [FLOWS-1:0]                flow_room;
  logic [COUNT_WIDTH-1:0]          flow_count;
  logic [OFFSET_WIDTH-1:0]         flow_pointer;
  logic                            write_valid;
  logic [CONTEXT_WIDTH-1:0]        write_flow;
  logic [7:0]                      writer_hold;
  logic [3:0]                      write_bytes;
  logic [OFFSET_WIDTH-1:0]         write_pointer;
  logic                            write_tail;
  logic [1:0]                      write_group;
  logic                            end_marked;
  logic                            end_pending;
  logic [7:0]                      deliver;
  logic [3:0]                      deliver_bytes;
  logic                            deliver_end;
  logic [CREDIT_WIDTH-1:0]         held;
  logic                            beat_done;
  logic                            buffer_write;
  logic [6:0]                      buffer_write_word;
  logic [63:0]                     buffer_write_data;
  logic [63:0]                     buffer_write_mask;
  logic                            mark_write;
  logic [6:0]                      mark_word;
  logic [7:0]                      mark_mask;
  logic [7:0]                      mark_value;

  logic [7:0]                      fetch_issue;
  logic [7:0][3:0]                 slot_fetch_size;
  logic [7:0]                      fetch_merge;
  logic [3:0]                      merge_bytes;
  logic [15:0]                     merge_window;
  logic [63:0]                     merge_data;
  logic [7:0]                      merge_marks;
  logic                            buffer_read;
  logic [6:0]                      buffer_read_word;
  logic [63:0]                     buffer_read_data;
  logic [7:0]                      read_marks;

  logic [7:0]                      label_take;
  logic [7:0]                      label_push;
  logic [LABEL_WIDTH-1:0]          push_label;
  logic [1:0]                      push_group;
  logic                            push_first;
  logic                            push_pad;
  logic [7:0]                      push_byte0;
  logic [7:0]                      push_byte1;

  // Control signals
  logic                            run;
  logic                            writer_allow;
  logic                            restart;
  logic                            discard;
  logic                            match_room;
  logic                            match_empty;
  logic                            aux_valid;
  logic                            aux_write;
  logic [7:0]                      aux_bank;
  logic [7:0]                      aux_address;
  logic [63:0]                     aux_data;
  logic                            fill;
  logic [1:0]                      fill_group;
  logic                            map_valid;
  logic                            map_write;
  logic                            map_second;
  logic [7:0]                      map_index;
  logic [31:0]                     map_data;
  logic [31:0]                     first_data;
  logic [31:0]                     second_data;
  logic [GROUPS-1:0][STATE_WIDTH-1:0] start_state;

  // Port signals
  logic [1:0][7:0]                 bank_request;
  logic [1:0][7:0]                 bank_address;
  logic [1:0]                      bank_lost;
  logic [7:0][63:0]                bank_data;
  logic [1:0][63:0]                port_word;
  logic [1:0]                      insert_valid;
  logic [1:0][STATE_WIDTH-1:0]     insert_tag;
  logic [1:0][STATE_WIDTH-1:0]     step_state;
  logic [1:0]                      step_at_start;
  logic [1:0][23:0]                count_value;
  logic [1:0]                      record_valid;
  logic [1:0][RECORD_WIDTH-1:0]    record;
  logic [1:0]                      done;
  logic [1:0][1:0]                 done_bytes;
  logic [1:0][1:0]                 done_hops;
  logic [1:0]                      done_error;
  logic [7:0]                      cache_valid;
  logic [7:0][STATE_WIDTH-1:0]     cache_tag;
  logic [7:0][61:0]                cache_word;
  logic [7:0][GROUPS-1:0]          cache_to_start;
  logic [7:0]                      cache_write;

  // Slots
  for (genvar s = 0; s < 8; s++) begin : g_slot
    rex_engine_slot u_slot (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .load           (slot_load[s]),
      .load_flow      (load_flow),
      .capture_state  (capture_state),
      .capture_count  (capture_count),
      .capture_first  (capture_first),
      .capture_bytes  (capture_bytes),
      .capture_offset (capture_offset),
      .unload         (slot_unload[s]),
      .deliver        (deliver[s]),
      .deliver_bytes  (deliver_bytes),
      .deliver_end    (deliver_end),
      .fetch_issue    (fetch_issue[s]),
      .fetch_merge    (fetch_merge[s]),
      .merge_bytes    (merge_bytes),
      .merge_window   (merge_window),
      .merge_data     (merge_data),
      .merge_marks    (merge_marks),
      .label_take     (label_take[s]),
      .label_push     (label_push[s]),
      .push_label     (push_label),
      .push_group     (push_group),
      .push_first     (push_first),
      .push_pad       (push_pad),
      .push_byte0     (push_byte0),
      .push_byte1     (push_byte1),
      .active         (slot_active[s]),
      .standby_loaded (port_standby_loaded[s/4]),
      .move           (slot_move[s]),
      .step_issue     (slot_step_issue[s]),
      .turn           (slot_turn[s]),
      .step_done      (slot_step_done[s]),
      .step_state     (step_state[s/4]),
      .step_at_start  (step_at_start[s/4]),
      .count_write    (slot_count_write[s]),
      .count_value    (count_value[s/4]),
      .valid          (slot_valid[s]),
      .loading        (slot_loading[s]),
      .leaving        (slot_leaving[s]),
      .flow           (slot_flow[s]),
      .state          (slot_state[s]),
      .at_start       (slot_at_start[s]),
      .message_count  (slot_count[s]),
      .next_first     (slot_next_first[s]),
      .staged         (slot_staged[s]),
      .tail           (slot_tail[s]),
      .head_byte0     (slot_byte0[s]),
      .head_byte1     (slot_byte1[s]),
      .head_end       (slot_end[s]),
      .label_ready    (slot_label_ready[s]),
      .unfetched      (slot_unfetched[s]),
      .fetch_offset   (slot_offset[s]),
      .fetching       (slot_fetching[s]),
      .fetch_size     (slot_fetch_size[s]),
      .empty_queue    (slot_empty_queue[s]),
      .one_queued     (slot_one_queued[s]),
      .queue_valid    (slot_queue_valid[s]),
      .queue_label    (slot_queue_label[s]),
      .queue_group    (slot_queue_group[s]),
      .queue_first    (slot_queue_first[s]),
      .queue_pad      (slot_queue_pad[s]),
      .queue_byte0    (slot_queue_byte0[s]),
      .queue_byte1    (slot_queue_byte1[s]),
      .ending         (slot_ending[s]),
      .drains         (slot_drains[s]),
      .drained        (slot_drained[s])
    );
  end

  // Read port with work for one phase only. While no slot is leaving, a stepping slot of the other port
  // leaves when that port holds three or more flows with work, so that its flow is loaded again into the
  // short port and its own phase goes to a standby slot. A waiting flow that the short port has a free
  // slot for goes there instead.
  logic [7:0]      busy;
  logic [1:0][2:0] port_busy;
  logic [1:0]      short_free;
  logic [7:0]      mover;
  logic            move_allowed;

  always_comb begin
    busy = slot_valid & ~slot_drained;
    for (int p = 0; p < 2; p++) begin
      port_busy[p] = '0;
      for (int i = 0; i < 4; i++) begin
        port_busy[p] += 3'(busy[4*p + i]);
      end
      short_free[p] = (port_busy[p] < 3'd2) && !(&slot_valid[4*p +: 4]);
    end
    for (int s = 0; s < 8; s++) begin
      mover[s] = (port_busy[1 - s/4] < 3'd2) && (port_busy[s/4] > 3'd2)
              && busy[s] && slot_active[s] && !slot_loading[s];
    end
    move_allowed = run && !(any_ready && (|short_free)) && (slot_leaving == 8'd0);
    slot_move = '0;
    for (int s = 7; s >= 0; s--) begin
      if (mover[s]) begin
        slot_move = 8'(1 << s);
      end
    end
    slot_move = move_allowed ? slot_move : 8'd0;
  end

  // A drained slot leaves once its steps are done, unless a late message end is on its way to it
  logic [7:0] unload_ready;

  assign unload_ready = slot_drained & ~slot_inflight;

  // Flow table and scheduler
  logic [CONTEXT_WIDTH-1:0] taken_flow;
  logic                     taken_pad;
  logic                     taken_first;
  logic [1:0]               map_group;

  rex_engine_flows u_flows (
    .clk            (clk),
    .rst_n          (reset_n),
    .run            (run),
    .restart        (restart),
    .discard        (discard),
    .head_flow      (head_flow),
    .flow_room      (flow_room),
    .flow_count     (flow_count),
    .flow_pointer   (flow_pointer),
    .write_valid    (write_valid),
    .write_flow     (write_flow),
    .write_bytes    (write_bytes),
    .write_pointer  (write_pointer),
    .write_tail     (write_tail),
    .write_group    (write_group),
    .end_marked     (end_marked),
    .end_pending    (end_pending),
    .pop_valid      (|label_take),
    .pop_flow       (taken_flow),
    .pop_pad        (taken_pad),
    .pop_first      (taken_first),
    .pop_group      (map_group),
    .slot_valid     (slot_valid),
    .slot_busy      (busy),
    .slot_flow      (slot_flow),
    .slot_state     (slot_state),
    .slot_count     (slot_count),
    .slot_first     (slot_next_first),
    .unload_ready   (unload_ready),
    .unload_hold    (writer_hold),
    .load           (slot_load),
    .load_flow      (load_flow),
    .unload         (slot_unload),
    .capture_state  (capture_state),
    .capture_count  (capture_count),
    .capture_first  (capture_first),
    .capture_bytes  (capture_bytes),
    .capture_offset (capture_offset),
    .any_ready      (any_ready),
    .any_loaded     (any_loaded)
  );

  // Byte writer, byte buffer and end marks. Labels take their group from the flow table, not from the beat
  // that the writer delivers to a slot.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] unused_deliver_group;
  /* verilator lint_on UNUSEDSIGNAL */

  rex_engine_writer u_writer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_context    (in_context),
    .in_group      (in_group),
    .in_count      (in_count),
    .in_last       (in_last),
    .in_data       (in_data),
    .in_credit     (in_credit),
    .allow         (writer_allow),
    .enable        (enable_q),
    .held          (held),
    .beat_done     (beat_done),
    .head_flow     (head_flow),
    .flow_room     (flow_room),
    .flow_count    (flow_count),
    .flow_pointer  (flow_pointer),
    .write_valid   (write_valid),
    .write_flow    (write_flow),
    .write_bytes   (write_bytes),
    .write_pointer (write_pointer),
    .write_tail    (write_tail),
    .write_group   (write_group),
    .end_marked    (end_marked),
    .end_pending   (end_pending),
    .slot_valid    (slot_valid),
    .slot_flow     (slot_flow),
    .slot_fetching (slot_fetching),
    .hold          (writer_hold),
    .deliver       (deliver),
    .deliver_bytes (deliver_bytes),
    .deliver_group (unused_deliver_group),
    .deliver_end   (deliver_end),
    .buffer_write  (buffer_write),
    .buffer_word   (buffer_write_word),
    .buffer_data   (buffer_write_data),
    .buffer_mask   (buffer_write_mask),
    .mark_write    (mark_write),
    .mark_word     (mark_word),
    .mark_mask     (mark_mask),
    .mark_value    (mark_value)
  );

  rex_regfile_128x64 u_buffer (
    .clk           (clk),
    .read_enable   (buffer_read),
    .read_address  (buffer_read_word),
    .read_data     (buffer_read_data),
    .write_enable  (buffer_write),
    .write_address (buffer_write_word),
    .write_data    (buffer_write_data),
    .write_mask    (buffer_write_mask)
  );

  rex_engine_marks u_marks (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (mark_write),
    .write_word  (mark_word),
    .write_mask  (mark_mask),
    .write_marks (mark_value),
    .read_word   (buffer_read_word),
    .read_marks  (read_marks)
  );

  // Byte fetch
  rex_engine_fetch u_fetch (
    .clk            (clk),
    .rst_n          (reset_n),
    .slot_valid     (slot_valid),
    .slot_loading   (slot_loading),
    .slot_leaving   (slot_leaving),
    .slot_fetching  (slot_fetching),
    .slot_staged    (slot_staged),
    .slot_tail      (slot_tail),
    .slot_unfetched (slot_unfetched),
    .slot_offset    (slot_offset),
    .slot_flow      (slot_flow),
    .slot_size      (slot_fetch_size),
    .issue          (fetch_issue),
    .merge          (fetch_merge),
    .merge_bytes    (merge_bytes),
    .merge_window   (merge_window),
    .merge_data     (merge_data),
    .merge_marks    (merge_marks),
    .read_enable    (buffer_read),
    .read_word      (buffer_read_word),
    .read_data      (buffer_read_data),
    .read_marks     (read_marks),
    .mark_write     (mark_write),
    .mark_word      (mark_word),
    .mark_mask      (mark_mask),
    .mark_value     (mark_value)
  );

  // Label unit and class maps
  rex_engine_label u_label (
    .clk           (clk),
    .rst_n         (reset_n),
    .slot_valid    (slot_valid),
    .slot_loading  (slot_loading),
    .slot_leaving  (slot_leaving),
    .slot_ready    (slot_label_ready),
    .slot_active   (slot_active),
    .slot_next_up  (slot_next_up),
    .phase_slot    (phase_slot),
    .slot_empty_queue (slot_empty_queue),
    .slot_one_queued  (slot_one_queued),
    .slot_byte0    (slot_byte0),
    .slot_byte1    (slot_byte1),
    .slot_end      (slot_end),
    .slot_first    (slot_next_first),
    .slot_flow     (slot_flow),
    .take          (label_take),
    .take_flow     (taken_flow),
    .take_pad      (taken_pad),
    .take_first    (taken_first),
    .map_group     (map_group),
    .push          (label_push),
    .push_label    (push_label),
    .push_group    (push_group),
    .push_first    (push_first),
    .push_pad      (push_pad),
    .push_byte0    (push_byte0),
    .push_byte1    (push_byte1),
    .table_valid   (map_valid),
    .table_write   (map_write),
    .table_second  (map_second),
    .table_index   (map_index),
    .table_data    (map_data),
    .first_data    (first_data),
    .second_data   (second_data)
  );

  // Read ports, banks and cache
  // Only the first port carries table reads and the cache fill
  logic [1:0]      port_aux_valid;
  logic [1:0]      port_aux_write;
  logic [1:0][7:0] port_aux_bank;
  logic [1:0][7:0] port_aux_address;

  assign port_aux_valid = {1'b0, aux_valid};
  assign port_aux_write = {1'b0, aux_write};
  assign port_aux_bank = {8'd0, aux_bank};
  assign port_aux_address = {8'd0, aux_address};

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] word_aux;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < 2; p++) begin : g_port

    rex_engine_port u_port (
      .clk            (clk),
      .rst_n          (reset_n),
      .run            (run),
      .room           (match_room),
      .slot_valid     (slot_valid[4*p +: 4]),
      .slot_loading   (slot_loading[4*p +: 4]),
      .slot_drained   (slot_drained[4*p +: 4]),
      .slot_drains    (slot_drains[4*p +: 4]),
      .slot_ending    (slot_ending[4*p +: 4]),
      .slot_at_start  (slot_at_start[4*p +: 4]),
      .slot_state     (slot_state[4*p +: 4]),
      .slot_count     (slot_count[4*p +: 4]),
      .slot_flow      (slot_flow[4*p +: 4]),
      .queue_valid    (slot_queue_valid[4*p +: 4]),
      .queue_label    (slot_queue_label[4*p +: 4]),
      .queue_group    (slot_queue_group[4*p +: 4]),
      .queue_first    (slot_queue_first[4*p +: 4]),
      .queue_pad      (slot_queue_pad[4*p +: 4]),
      .queue_byte0    (slot_queue_byte0[4*p +: 4]),
      .queue_byte1    (slot_queue_byte1[4*p +: 4]),
      .push           (label_push[4*p +: 4]),
      .push_label     (push_label),
      .push_group     (push_group),
      .push_first     (push_first),
      .push_pad       (push_pad),
      .push_byte0     (push_byte0),
      .push_byte1     (push_byte1),
      .start_state    (start_state),
      .cache_valid    (cache_valid),
      .cache_tag      (cache_tag),
      .cache_word     (cache_word),
      .cache_to_start (cache_to_start),
      .cache_write    (cache_write),
      .bank_request   (bank_request[p]),
      .bank_address   (bank_address[p]),
      .lost           (bank_lost[p]),
      .bank_data      (bank_data),
      .aux_valid      (port_aux_valid[p]),
      .aux_write      (port_aux_write[p]),
      .aux_bank       (port_aux_bank[p]),
      .aux_address    (port_aux_address[p]),
      .word           (port_word[p]),
      .word_aux       (word_aux[p]),
      .insert_valid   (insert_valid[p]),
      .insert_tag     (insert_tag[p]),
      .phase_slot     (phase_slot[2*p +: 2]),
      .active         (slot_active[4*p +: 4]),
      .standby_loaded (port_standby_loaded[p]),
      .next_up        (slot_next_up[4*p +: 4]),
      .inflight       (slot_inflight[4*p +: 4]),
      .step_issue     (slot_step_issue[4*p +: 4]),
      .turn           (slot_turn[4*p +: 4]),
      .step_done      (slot_step_done[4*p +: 4]),
      .step_state     (step_state[p]),
      .step_at_start  (step_at_start[p]),
      .count_write    (slot_count_write[4*p +: 4]),
      .count_value    (count_value[p]),
      .record_valid   (record_valid[p]),
      .record         (record[p]),
      .done           (done[p]),
      .done_bytes     (done_bytes[p]),
      .done_hops      (done_hops[p]),
      .done_error     (done_error[p])
    );
  end

  rex_engine_banks u_banks (
    .clk        (clk),
    .rst_n      (reset_n),
    .request0   (bank_request[0]),
    .address0   (bank_address[0]),
    .request1   (bank_request[1]),
    .address1   (bank_address[1]),
    .write      (aux_write),
    .write_data (aux_data),
    .lost0      (bank_lost[0]),
    .lost1      (bank_lost[1]),
    .read_data  (bank_data)
  );

  rex_engine_cache u_cache (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .clear        (restart),
    .fill         (fill),
    .fill_group   (fill_group),
    .start_state  (start_state),
    .insert0      (insert_valid[0]),
    .insert0_tag  (insert_tag[0]),
    .insert0_word (port_word[0][61:0]),
    .insert1      (insert_valid[1]),
    .insert1_tag  (insert_tag[1]),
    .insert1_word (port_word[1][61:0]),
    .valid        (cache_valid),
    .tag          (cache_tag),
    .word         (cache_word),
    .to_start     (cache_to_start),
    .write        (cache_write)
  );

  // Control and configuration
  rex_engine_control u_control (
    .clk           (clk),
    .rst_n         (reset_n),
    .enable        (enable_q),
    .request       (request_q),
    .write         (write_q),
    .table_number  (table_q),
    .index         (index_q),
    .write_data    (write_data_q),
    .ack           (cfg_ack),
    .read_data     (cfg_read_data),
    .idle          (cfg_idle),
    .run           (run),
    .writer_allow  (writer_allow),
    .restart       (restart),
    .discard       (discard),
    .held          (held),
    .beat_done     (beat_done),
    .any_loaded    (any_loaded),
    .any_ready     (any_ready),
    .slots_empty   (slot_valid == 8'd0),
    .match_empty   (match_empty),
    .aux_valid     (aux_valid),
    .aux_write     (aux_write),
    .aux_bank      (aux_bank),
    .aux_address   (aux_address),
    .aux_data      (aux_data),
    .port_word     (port_word[0]),
    .port_word_aux (word_aux[0]),
    .fill          (fill),
    .fill_group    (fill_group),
    .map_valid     (map_valid),
    .map_write     (map_write),
    .map_second    (map_second),
    .map_index     (map_index),
    .map_data      (map_data),
    .first_data    (first_data),
    .second_data   (second_data),
    .start_state   (start_state)
  );

  // Match FIFO and port
  rex_engine_match u_match (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .push0       (record_valid[0]),
    .record0     (record[0][RECORD_CONTEXT+CONTEXT_WIDTH-1:0]),
    .push1       (record_valid[1]),
    .record1     (record[1][RECORD_CONTEXT+CONTEXT_WIDTH-1:0]),
    .credit      (match_credit_q),
    .room        (match_room),
    .empty       (match_empty),
    .match_valid (match_valid),
    .match_data  (match_data)
  );

  // Event counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evt_bytes <= '0;
      evt_steps <= '0;
      evt_hops <= '0;
      evt_matches <= '0;
      evt_errors <= '0;
    end else begin
      evt_bytes <= (done[0] ? {1'b0, done_bytes[0]} : 3'd0) + (done[1] ? {1'b0, done_bytes[1]} : 3'd0);
      evt_steps <= {1'b0, done[0]} + {1'b0, done[1]};
      evt_hops <= (done[0] ? {1'b0, done_hops[0]} : 3'd0) + (done[1] ? {1'b0, done_hops[1]} : 3'd0);
      evt_matches <= {1'b0, record_valid[0]} + {1'b0, record_valid[1]};
      evt_errors <= {1'b0, done[0] && done_error[0]} + {1'b0, done[1] && done_error[1]};
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
