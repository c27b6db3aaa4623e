// Label unit: one label a cycle from a slot's next two bytes through both class maps.
// A slot is served when it holds a complete step and has room in its label queue. Stepping slots with an
// empty queue come first, then the standby slot that a freeing phase takes next, then stepping slots that
// hold one label, both kinds of stepping slot with the phases in their compare cycle ahead and in
// round-robin order, and last the standby slots. The bytes leave the slot when they are taken, and the
// label reaches the slot's queue two cycles later with its rule group, which the flow table gives in the
// map read.
module rex_engine_label
  import rex_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Slots
  input  logic [7:0]             slot_valid,
  input  logic [7:0]             slot_loading,
  input  logic [7:0]             slot_leaving,
  input  logic [7:0]             slot_ready,
  input  logic [7:0]             slot_active,
  input  logic [7:0]             slot_next_up,
  input  logic [3:0][1:0]        phase_slot,
  input  logic [7:0]             slot_empty_queue,
  input  logic [7:0]             slot_one_queued,
  input  logic [7:0][7:0]        slot_byte0,
  input  logic [7:0][7:0]        slot_byte1,
  input  logic [7:0]             slot_end,
  input  logic [7:0]             slot_first,
  input  logic [7:0][CONTEXT_WIDTH-1:0] slot_flow,
  output logic [7:0]             take,
  output logic [CONTEXT_WIDTH-1:0] take_flow,
  output logic                   take_pad,
  output logic                   take_first,
  input  logic [1:0]             map_group,
  output logic [7:0]             push,
  output logic [LABEL_WIDTH-1:0] push_label,
  output logic [1:0]             push_group,
  output logic                   push_first,
  output logic                   push_pad,
  output logic [7:0]             push_byte0,
  output logic [7:0]             push_byte1,

  // Table access
  input  logic                   table_valid,
  input  logic                   table_write,
  input  logic                   table_second,
  input  logic [7:0]             table_index,
  input  logic [31:0]            table_data,
  output logic [31:0]            first_data,
  output logic [31:0]            second_data
);

  // Requests
  logic [7:0] eligible;
  logic [3:0] urgent;
  logic [3:0] refill;
  logic [7:0] standby;
  logic [7:0] standby_second;
  logic [3:0][2:0] stepping;

  // Slot stepped by each phase: for each port, first the phase in its compare cycle, then the one in its
  // read cycle
  for (genvar k = 0; k < 4; k++) begin : g_phase
    assign stepping[k] = {1'(k / 2), phase_slot[k]};
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      eligible[s] = slot_valid[s] && !slot_loading[s] && !slot_leaving[s] && slot_ready[s];
      standby[s] = eligible[s] && !slot_active[s] && slot_empty_queue[s];
      standby_second[s] = eligible[s] && !slot_active[s] && slot_one_queued[s];
    end
    for (int k = 0; k < 4; k++) begin
      urgent[k] = eligible[stepping[k]] && slot_empty_queue[stepping[k]];
      refill[k] = eligible[stepping[k]] && slot_one_queued[stepping[k]];
    end
  end

  // Round robin over the phases: the first request at or after the pointer, else the first one
  logic [1:0] pointer_q;
  logic [3:0] phase_request;
  logic [3:0] phase_after;
  logic [3:0] phase_grant;
  logic [7:0] standby_grant;
  logic [7:0] next_grant;
  logic [7:0] upcoming;

  function automatic logic [3:0] lowest4(input logic [3:0] request);
    lowest4[0] = request[0];
    lowest4[1] = request[1] && !request[0];
    lowest4[2] = request[2] && !(|request[1:0]);
    lowest4[3] = request[3] && !(|request[2:0]);
  endfunction

  // Standby slots fill their queues too, the second label only in a cycle that nothing else wants, so that a
  // flow taking a phase holds two labels ahead of the unit
  logic [7:0] waiting;

  always_comb begin
    upcoming = standby & slot_next_up;
    waiting = (|standby) ? standby : standby_second;
    standby_grant = '0;
    next_grant = '0;
    for (int s = 0; s < 8; s++) begin
      standby_grant[s] = waiting[s];
      next_grant[s] = upcoming[s];
      for (int t = 0; t < s; t++) begin
        standby_grant[s] = standby_grant[s] && !waiting[t];
        next_grant[s] = next_grant[s] && !upcoming[t];
      end
    end
  end

  // A label taken for a phase in its compare cycle is pushed in time for that phase's next compare cycle, so
  // those phases go first. A phase in its read cycle loses nothing by waiting a cycle. The standby slot that
  // a freeing phase takes next comes after the empty queues of the phases due, ahead of every refill.
  logic [3:0] due_urgent;
  logic [3:0] due_refill;
  logic       serve_next;

  assign due_urgent = urgent & 4'b0101;
  assign due_refill = refill & 4'b0101;
  assign serve_next = !(|due_urgent) && (|upcoming);
  assign phase_request = (|due_urgent) ? due_urgent
                       : (serve_next ? 4'd0 : ((|due_refill) ? due_refill : ((|urgent) ? urgent : refill)));
  assign phase_after = phase_request & (4'b1111 << pointer_q);
  assign phase_grant = (|phase_after) ? lowest4(phase_after) : lowest4(phase_request);

  always_comb begin
    take = '0;
    if (|phase_request) begin
      for (int k = 0; k < 4; k++) begin
        take[stepping[k]] = phase_grant[k];
      end
    end else if (serve_next) begin
      take = next_grant;
    end else begin
      take = standby_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (phase_grant[k]) begin
          pointer_q <= 2'(k + 1);
        end
      end
    end
  end

  // Map read
  logic [2:0]               taken_slot;
  logic [7:0]               taken_byte0;
  logic [7:0]               taken_byte1;
  logic                     taken_end;
  logic                     taken_first;
  logic                     map_valid;
  logic [2:0] map_slot;
  logic [7:0] map_byte0;
  logic [7:0] map_byte1;
  logic       map_pad;
  logic       map_first;

  always_comb begin
    taken_slot = '0;
    taken_byte0 = '0;
    taken_byte1 = '0;
    taken_end = 1'b0;
    taken_first = 1'b0;
    take_flow = '0;
    for (int s = 0; s < 8; s++) begin
      taken_slot |= {3{take[s]}} & 3'(s);
      taken_byte0 |= {8{take[s]}} & slot_byte0[s];
      taken_byte1 |= {8{take[s]}} & slot_byte1[s];
      taken_end |= take[s] && slot_end[s];
      taken_first |= take[s] && slot_first[s];
      take_flow |= {CONTEXT_WIDTH{take[s]}} & slot_flow[s];
    end
  end

  assign take_pad = taken_end;
  assign take_first = taken_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
    end else begin
      map_valid <= |take;
    end
  end

  always_ff @(posedge clk) begin
    map_slot <= taken_slot;
    map_byte0 <= taken_byte0;
    map_byte1 <= taken_end ? 8'd0 : taken_byte1;
    map_pad <= taken_end;
    map_first <= taken_first;
  end

  rex_sram_256x32 u_map_first (
    .clk        (clk),
    .enable     (map_valid || (table_valid && !table_second)),
    .write      (table_valid && table_write && !table_second),
    .address    (table_valid ? table_index : map_byte0),
    .write_data (table_data),
    .read_data  (first_data)
  );

  rex_sram_256x32 u_map_second (
    .clk        (clk),
    .enable     (map_valid || (table_valid && table_second)),
    .write      (table_valid && table_write && table_second),
    .address    (table_valid ? table_index : map_byte1),
    .write_data (table_data),
    .read_data  (second_data)
  );

  // Label into the slot's queue
  logic       label_valid;
  logic [2:0] label_slot;
  logic       label_pad;
  logic       label_first;
  logic [1:0] label_group;
  logic [7:0] label_byte0;
  logic [7:0] label_byte1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      label_valid <= 1'b0;
    end else begin
      label_valid <= map_valid;
    end
  end

  always_ff @(posedge clk) begin
    label_slot <= map_slot;
    label_pad <= map_pad;
    label_first <= map_first;
    label_group <= map_group;
    label_byte0 <= map_byte0;
    label_byte1 <= map_byte1;
  end

  for (genvar s = 0; s < 8; s++) begin : g_push
    assign push[s] = label_valid && (label_slot == 3'(s));
  end

  assign push_label[LABEL_WIDTH-1:CLASS_WIDTH] = first_data[8*label_group +: CLASS_WIDTH];
  assign push_label[CLASS_WIDTH-1:0] = label_pad ? PAD_CLASS : second_data[8*label_group +: CLASS_WIDTH];
  assign push_group = label_group;
  assign push_first = label_first;
  assign push_pad = label_pad;
  assign push_byte0 = label_byte0;
  assign push_byte1 = label_byte1;

endmodule
