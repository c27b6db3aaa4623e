`timescale 1ns/1ps
// Top-level testbench of rex_cluster, checked against the reference model; +test=NAME selects the run
module rex_cluster_tb;

  import rex_pkg::*;
  import rex_model_pkg::*;
  import rex_cluster_rules_pkg::*;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_FLOWS = 12'h00C;
  localparam bit [11:0] REG_TABLE_ADDR = 12'h010;
  localparam bit [11:0] REG_TABLE_WDATA_LO = 12'h014;
  localparam bit [11:0] REG_TABLE_WDATA_HI = 12'h018;
  localparam bit [11:0] REG_TABLE_WRITE = 12'h01C;
  localparam bit [11:0] REG_TABLE_RDATA_LO = 12'h020;
  localparam bit [11:0] REG_TABLE_RDATA_HI = 12'h024;
  localparam bit [11:0] REG_UNMAPPED_DROPS = 12'h040;
  localparam bit [31:0] ID_VALUE = 32'h5245_5801;

  localparam int APB_OK = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_ABANDONED = 2;

  // Contexts that the reset steering map reaches (tag t is context t[7:3]); above 32 flows the rest would
  // need steering writes, which no run makes
  localparam int TAGGED_FLOWS = FLOWS < 32 ? FLOWS : 32;

  // Minimum reset length of both domains
  localparam real RESET_NS = 100.0;

  // pclk stays within 1% of 10 ns but drifts against clk, so every phase between the clocks occurs
  localparam real PCLK_PERIOD_NS = 10.037;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic [7:0]   s_axis_tuser = '0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [63:0]  m_axis_tdata;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_clk = 1'b0;
  bit           test_clock_follows = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rex_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string       test_name = "workload";
  string       order_name = "random";
  int unsigned seed = 1;
  real         period_ns = 1.0;
  real         watchdog_us = 150.0;
  longint      cycle = 0;
  int          failures = 0;
  bit          checks_armed = 1'b0;
  rex_model    model;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic string engine_list(bit [7:0] engines);
    string text;
    text = "";
    for (int e = 0; e < ENGINES; e++) if (engines[e]) text = {text, $sformatf("%0d", e)};
    return text;
  endfunction

  function automatic bit [11:0] counter_address(int e, int k);
    return 12'h100 + 12'(32 * e + 4 * k);
  endfunction

  function automatic bit [11:0] steer_address(int tag);
    return 12'h400 + 12'(4 * tag);
  endfunction

  function automatic bit [7:0] tag_of(int e, int c);
    return 8'(8 * c + e);
  endfunction

  //--------------------------------------------------------------------------------------------------
  // Ingress source

  typedef struct {
    bit [7:0]   tag;
    bit [127:0] data;
    bit [15:0]  keep;
    bit         last;
    int         idle;
  } beat_t;

  beat_t  source_queue[$];
  beat_t  source_beat;
  bit     source_busy = 1'b0;
  int     source_delay = 0;
  longint accepted_beats = 0;
  longint accepted_bytes = 0;
  longint stall_cycles = 0;
  longint engine_first_cycle[ENGINES];
  longint tag_accept_cycle[256];
  // Bytes delivered to each flow since the core reset, which place the write pointer of its region
  int     flow_bytes[ENGINES][FLOWS];
  bit [7:0] used_engines = '0;

  // Record sink and its checks
  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  int       ready_mode = READY_ALWAYS;
  int       ready_percent = 50;
  int       ready_left = 0;
  bit       ready_state = 1'b1;
  longint   records_seen = 0;
  longint   engine_last_record_cycle[ENGINES];
  longint   flow_record_cycle[ENGINES][FLOWS];
  bit [23:0] flow_record_count[ENGINES][FLOWS];
  longint   flow_records[ENGINES][FLOWS];
  bit       held_valid = 1'b0;
  bit [63:0] held_data = '0;

  // Step interval of one flow, seen through its records
  bit       interval_check = 1'b0;
  int       interval_engine = 0;
  int       interval_context = 0;
  longint   interval_worst = 0;
  longint   interval_samples = 0;

  // Steps in a row of every flow of the watched engines, seen through their records when every step
  // reports. A gap of more than TURN_GAP cycles ends a turn: a flow that gave way waits at least for another
  // flow's turn. With two uncached hops a step, the 64 turns of the read loop come to 22 steps.
  localparam int TURN_STEPS = 64;
  localparam int HOP_TURN_STEPS = 22;
  localparam int TURN_GAP = 40;

  bit [7:0] turn_watch = '0;
  int       turn_limit = TURN_STEPS;
  int       turn_length[ENGINES][FLOWS];
  int       turn_longest[ENGINES];

  // Record times of one flow of engine 0, for step timing
  bit       probe_on = 1'b0;
  int       probe_context = 0;
  longint   probe_cycles[$];

  // Beats and records of engines whose enable is being changed. A beat accepted before the CONTROL
  // write's pready may go either way, so the model takes these beats only once the BEATS counters show
  // where the change fell.
  typedef struct {
    beat_t  beat;
    longint at;
  } held_beat_t;

  bit [7:0]   held_engines = '0;
  held_beat_t held_beats[ENGINES][$];
  bit [63:0]  held_records[ENGINES][$];

  // Beats and records of one tag whose steering entry is written while its beats arrive. A beat accepted
  // between the write's setup phase and its pready may take either entry, and its message then takes
  // that entry's group, so the model takes these beats once the flow's records show the group of each
  // message.
  bit         race_on = 1'b0;
  int         race_tag = 0;
  int         race_engine = 0;
  int         race_context = 0;
  bit [31:0]  race_old = '0;
  bit [31:0]  race_new = '0;
  longint     race_setup = 0;
  longint     race_ready = 0;
  held_beat_t race_beats[$];
  bit [63:0]  race_records[$];

  // Byte values that each ingress lane carried in the workload's power window
  bit         lane_watch = 1'b0;
  bit         lane_values[16][256];

  // Engine of the last accepted beat, for resets timed from a beat
  event       beat_taken;
  int         taken_engine = -1;

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return $urandom_range(0, 99) < ready_percent;
      default: begin
        if (ready_left == 0) begin
          ready_state = !ready_state;
          ready_left = ready_state ? $urandom_range(1, 24) : $urandom_range(1, 48);
        end
        ready_left--;
        return ready_state;
      end
    endcase
  endfunction

  function automatic void accept_beat(beat_t beat);
    bit [31:0] entry;
    int e;

    entry = model.steer[beat.tag];
    e = entry[18:16];
    accepted_beats++;
    accepted_bytes += $countones(beat.keep);
    tag_accept_cycle[beat.tag] = cycle;
    if (lane_watch)
      for (int lane = 0; lane < 16; lane++) if (beat.keep[lane]) lane_values[lane][beat.data[8*lane +: 8]] = 1'b1;
    taken_engine = entry[STEER_MAPPED] && entry[13:8] < FLOWS ? e : -1;
    ->beat_taken;
    if (entry[STEER_MAPPED] && entry[13:8] < FLOWS) used_engines[e] = 1'b1;
    if (entry[STEER_MAPPED] && entry[13:8] < FLOWS && engine_first_cycle[e] < 0) engine_first_cycle[e] = cycle;
    if (entry[STEER_MAPPED] && entry[13:8] < FLOWS && held_engines[e]) begin
      held_beats[e].push_back('{beat: beat, at: cycle});
      return;
    end
    if (race_on && beat.tag == race_tag) begin
      race_beats.push_back('{beat: beat, at: cycle});
      return;
    end
    model_beat(beat);
  endfunction

  function automatic void model_beat(beat_t beat);
    bit [31:0] entry;
    entry = model.steer[beat.tag];
    if (delivered(beat.tag) && (beat.keep != 0 || beat.last))
      flow_bytes[entry[18:16]][entry[13:8]] += $countones(beat.keep);
    model.beat(beat.tag, beat.data, beat.keep, beat.last);
    if (model.unknown_reads > 0) begin
      fail({"bench fault: ", model.last_problem});
      model.unknown_reads = 0;
    end
  endfunction

  function automatic void take_record(bit [63:0] record);
    int e;
    e = record[63:61];
    if (held_engines[e]) begin
      held_records[e].push_back(record);
      return;
    end
    if (race_on && e == race_engine && record[RECORD_CONTEXT +: 6] == race_context) begin
      race_records.push_back(record);
      return;
    end
    check_record(record);
  endfunction

  function automatic void check_record(bit [63:0] record);
    string problem;
    int e;
    int c;
    longint gap;

    e = record[63:61];
    c = record[RECORD_CONTEXT +: 6];
    problem = model.take_record(record);
    if (problem != "") fail(problem);
    records_seen++;
    if (c >= FLOWS) return;
    engine_last_record_cycle[e] = cycle;
    if (probe_on && e == 0 && c == probe_context) probe_cycles.push_back(cycle);
    if (interval_check && e == interval_engine && c == interval_context && flow_records[e][c] > 0 &&
        record[RECORD_COUNT +: 24] == flow_record_count[e][c] + 24'd2) begin
      gap = cycle - flow_record_cycle[e][c];
      interval_samples++;
      if (gap > interval_worst) interval_worst = gap;
      if (gap > 7) fail($sformatf("engine %0d context %0d: %0d cycles between consecutive steps", e, c, gap));
    end
    // A slot gives way after 64 turns once a standby slot of its port holds a flow with work, and issues
    // at most the two labels in its queue after that
    if (turn_watch[e]) begin
      if (flow_records[e][c] > 0 && cycle - flow_record_cycle[e][c] <= TURN_GAP) turn_length[e][c]++;
      else turn_length[e][c] = 1;
      if (turn_length[e][c] > turn_longest[e]) turn_longest[e] = turn_length[e][c];
      if (turn_length[e][c] == turn_limit + 3)
        fail($sformatf("engine %0d context %0d: %0d steps in a row while other flows waited", e, c,
                       turn_length[e][c]));
    end
    flow_record_cycle[e][c] = cycle;
    flow_record_count[e][c] = record[RECORD_COUNT +: 24];
    flow_records[e][c]++;
  endfunction

  // Sample at the rising edge of clk
  always @(posedge clk) begin
    cycle++;
    if (checks_armed && !rst_n) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready not low in core reset");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid not low in core reset");
    end
    if (checks_armed && rst_n && held_valid) begin
      if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell before its record was taken");
      else if (m_axis_tdata !== held_data) fail("m_axis_tdata changed before its record was taken");
    end
    if (checks_armed && s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (!rst_n) fail("beat accepted in core reset");
      accept_beat(source_beat);
      source_busy = 1'b0;
    end else if (s_axis_tvalid) begin
      stall_cycles++;
    end
    if (checks_armed && m_axis_tvalid === 1'b1 && m_axis_tready) take_record(m_axis_tdata);
    held_valid = checks_armed && rst_n && m_axis_tvalid === 1'b1 && !m_axis_tready;
    held_data = m_axis_tdata;
  end

  // Drive at the falling edge of clk
  always @(negedge clk) begin
    if (!source_busy && source_queue.size() > 0) begin
      source_beat = source_queue.pop_front();
      source_delay = source_beat.idle;
      source_busy = 1'b1;
    end
    if (source_busy && source_delay > 0) begin
      source_delay--;
      s_axis_tvalid = 1'b0;
    end else if (source_busy) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = source_beat.data;
      s_axis_tkeep = source_beat.keep;
      s_axis_tlast = source_beat.last;
      s_axis_tuser = source_beat.tag;
    end else begin
      s_axis_tvalid = 1'b0;
    end
    m_axis_tready = next_ready();
  end

  // Every pclk edge in APB reset
  always @(posedge pclk) begin
    if (checks_armed && !presetn && apb_pready !== 1'b0) fail("apb_pready not low in APB reset");
  end

`ifdef REX_BENCH_PROBES
  //--------------------------------------------------------------------------------------------------
  // Probes inside the design, built by tb/run_bench.sh only, because sign-off's bench keeps to the ports

  // Steering false path. The SDC takes the paths from steer_index to the hub's decision registers out of
  // setup timing: those registers load only while beat_ready is high, and a steering read holds
  // beat_ready low in every cycle in which the lookup takes steer_index instead of the beat's tag. So in
  // every cycle the lookup index must be the beat's tag, or steer_index with beat_ready low.
  longint steer_read_cycles = 0;
  longint steer_read_same = 0;
  longint steer_read_other = 0;

  always @(negedge clk) begin
    if (checks_armed) begin
      if (dut.u_hub.lookup_index !== (dut.u_hub.steer_read ? dut.u_hub.steer_index : dut.u_hub.beat_tag))
        fail("steering false path: the lookup index is neither the beat's tag nor, in a steering read, steer_index");
      if (dut.u_hub.steer_read === 1'b1) begin
        steer_read_cycles++;
        if (dut.u_hub.beat_valid === 1'b1 && dut.u_hub.beat_tag == dut.u_hub.steer_index) steer_read_same++;
        if (dut.u_hub.beat_valid === 1'b1 && dut.u_hub.beat_tag != dut.u_hub.steer_index) steer_read_other++;
        if (dut.u_hub.beat_ready !== 1'b0)
          fail($sformatf("steering false path: the decision registers load while the lookup takes steer_index %0d",
                         dut.u_hub.steer_index));
      end
    end
  end

  // Step intervals of every engine
  `define REX_STEP_MONITOR(N) \
    rex_step_monitor u_step_monitor_``N ( \
      .clk          (clk), \
      .armed        (checks_armed && rst_n), \
      .engine       (N), \
      .run          (dut.u_engine_``N.run), \
      .room         (dut.u_engine_``N.match_room), \
      .issue        ({dut.u_engine_``N.g_port[1].u_port.issue_new, dut.u_engine_``N.g_port[0].u_port.issue_new}), \
      .issue_slot   ({dut.u_engine_``N.g_port[1].u_port.slot, dut.u_engine_``N.g_port[0].u_port.slot}), \
      .read_busy    ({dut.u_engine_``N.g_port[1].u_port.read_busy, dut.u_engine_``N.g_port[0].u_port.read_busy}), \
      .read_slot    ({dut.u_engine_``N.g_port[1].u_port.read_slot, dut.u_engine_``N.g_port[0].u_port.read_slot}), \
      .next_slot    ({dut.u_engine_``N.g_port[1].u_port.next_slot_q, dut.u_engine_``N.g_port[0].u_port.next_slot_q}), \
      .lost         (dut.u_engine_``N.bank_lost), \
      .slot_valid   (dut.u_engine_``N.slot_valid), \
      .slot_loading (dut.u_engine_``N.slot_loading), \
      .slot_leaving (dut.u_engine_``N.slot_leaving), \
      .slot_flow    (dut.u_engine_``N.slot_flow), \
      .label_ready  (dut.u_engine_``N.slot_label_ready), \
      .reserved     ({dut.u_engine_``N.g_slot[7].u_slot.reserved_q, dut.u_engine_``N.g_slot[6].u_slot.reserved_q, \
                      dut.u_engine_``N.g_slot[5].u_slot.reserved_q, dut.u_engine_``N.g_slot[4].u_slot.reserved_q, \
                      dut.u_engine_``N.g_slot[3].u_slot.reserved_q, dut.u_engine_``N.g_slot[2].u_slot.reserved_q, \
                      dut.u_engine_``N.g_slot[1].u_slot.reserved_q, dut.u_engine_``N.g_slot[0].u_slot.reserved_q}) \
    );

  `REX_STEP_MONITOR(0)
  `REX_STEP_MONITOR(1)
  `REX_STEP_MONITOR(2)
  `REX_STEP_MONITOR(3)
  `REX_STEP_MONITOR(4)
  `REX_STEP_MONITOR(5)
  `REX_STEP_MONITOR(6)
  `REX_STEP_MONITOR(7)

  // Port use of engine 0 in the measured window of the rate runs
  bit port_probe_on = 1'b0;

  `define REX_PROBE_SLOTS(NAME) {dut.u_engine_0.g_slot[7].u_slot.NAME, dut.u_engine_0.g_slot[6].u_slot.NAME, \
                                 dut.u_engine_0.g_slot[5].u_slot.NAME, dut.u_engine_0.g_slot[4].u_slot.NAME, \
                                 dut.u_engine_0.g_slot[3].u_slot.NAME, dut.u_engine_0.g_slot[2].u_slot.NAME, \
                                 dut.u_engine_0.g_slot[1].u_slot.NAME, dut.u_engine_0.g_slot[0].u_slot.NAME}
  `define REX_PROBE_PORTS(NAME) {dut.u_engine_0.g_port[1].u_port.NAME, dut.u_engine_0.g_port[0].u_port.NAME}

  rex_port_probe u_port_probe (
    .clk              (clk),
    .armed            (port_probe_on),
    .run              (dut.u_engine_0.run),
    .room             (dut.u_engine_0.match_room),
    .phase_slot       (`REX_PROBE_PORTS(phase_slot)),
    .compare_retry    (`REX_PROBE_PORTS(compare_retry)),
    .compare_aux      (`REX_PROBE_PORTS(compare_aux)),
    .issue            (`REX_PROBE_PORTS(issue_new)),
    .use_start        (`REX_PROBE_PORTS(use_start)),
    .hop_bank         (`REX_PROBE_PORTS(hop_bank)),
    .second_hop       (`REX_PROBE_PORTS(second_hop)),
    .slot_valid       (dut.u_engine_0.slot_valid),
    .slot_loading     (dut.u_engine_0.slot_loading),
    .slot_leaving     (dut.u_engine_0.slot_leaving),
    .slot_drained     (dut.u_engine_0.slot_drained),
    .slot_label_ready (dut.u_engine_0.slot_label_ready),
    .slot_fetching    (dut.u_engine_0.slot_fetching),
    .slot_unfetched   (dut.u_engine_0.slot_unfetched),
    .reserved         (`REX_PROBE_SLOTS(reserved_q)),
    .queued           (`REX_PROBE_SLOTS(queued_q)),
    .label_take       (dut.u_engine_0.label_take),
    .label_push       (dut.u_engine_0.label_push),
    .label_eligible   (dut.u_engine_0.u_label.eligible),
    .any_ready        (dut.u_engine_0.any_ready),
    .writer_held      (dut.u_engine_0.held),
    .writer_write     (dut.u_engine_0.write_valid)
  );

  `define REX_STEP_TOTALS(N) \
    if (u_step_monitor_``N.worst > worst) worst = u_step_monitor_``N.worst; \
    if (u_step_monitor_``N.worst_contended > worst_contended) worst_contended = u_step_monitor_``N.worst_contended; \
    checked += u_step_monitor_``N.checked; \
    shared += u_step_monitor_``N.shared; \
    contended += u_step_monitor_``N.contended; \
    held += u_step_monitor_``N.held; \
    violations += u_step_monitor_``N.violations;

  `define REX_STEP_PART(N) \
    if (u_step_monitor_``N.part_worst > worst) worst = u_step_monitor_``N.part_worst; \
    checked += u_step_monitor_``N.part_checked; \
    u_step_monitor_``N.part_worst = 0; \
    u_step_monitor_``N.part_checked = 0;

  // Step intervals since the last call, printed unless the name is empty
  function automatic void step_interval_part(string name);
    int worst;
    longint checked;
    worst = 0;
    checked = 0;
    `REX_STEP_PART(0)
    `REX_STEP_PART(1)
    `REX_STEP_PART(2)
    `REX_STEP_PART(3)
    `REX_STEP_PART(4)
    `REX_STEP_PART(5)
    `REX_STEP_PART(6)
    `REX_STEP_PART(7)
    if (name != "") $display("  %s: %0d step intervals checked, worst %0d cycles", name, checked, worst);
  endfunction

  function automatic void probe_report();
    int worst;
    int worst_contended;
    longint checked;
    longint shared;
    longint contended;
    longint held;
    int violations;

    worst = 0;
    worst_contended = 0;
    checked = 0;
    shared = 0;
    contended = 0;
    held = 0;
    violations = 0;
    `REX_STEP_TOTALS(0)
    `REX_STEP_TOTALS(1)
    `REX_STEP_TOTALS(2)
    `REX_STEP_TOTALS(3)
    `REX_STEP_TOTALS(4)
    `REX_STEP_TOTALS(5)
    `REX_STEP_TOTALS(6)
    `REX_STEP_TOTALS(7)
    failures += violations;
    $display("  step intervals: %0d checked (%0d with both pairs of the port stepping), worst %0d cycles", checked,
             shared, worst);
    $display("  step intervals not checked: %0d after bank contention (worst %0d), %0d held by the match path or a drain",
             contended, worst_contended, held);
    $display("FIGURE step_interval_worst %0d", worst);

    $display("  steering reads: %0d cycles, %0d with a beat of the tag read waiting, %0d with another tag's",
             steer_read_cycles, steer_read_same, steer_read_other);
    if (steer_read_same == 0 || steer_read_other == 0)
      fail("steering false path: the run made no steering read with beats of the tag read and of other tags waiting");
  endfunction
`endif

  //--------------------------------------------------------------------------------------------------
  // Traffic generator

  localparam int PAYLOAD_AB = 0;
  localparam int PAYLOAD_ALPHABET = 1;
  localparam int PAYLOAD_H = 2;
  localparam int PAYLOAD_RUNS = 3;
  localparam int PAYLOAD_FIRST_AB = 4;
  localparam int PAYLOAD_WIDE = 5;
  localparam int PAYLOAD_ALTERNATE = 6;
  localparam int PAYLOAD_RARE = 7;
  localparam int KEEP_FULL = 0;
  localparam int KEEP_MIXED = 1;

  bit       traffic_on = 1'b0;
  bit [7:0] traffic_tags[$];
  bit       traffic_random_order = 1'b0;
  int       traffic_rotation = 0;
  int       payload_mode = PAYLOAD_AB;
  bit [7:0] alphabet[$];
  int       keep_mode = KEEP_FULL;
  int       message_min = 64;
  int       message_max = 256;
  bit       even_messages = 1'b1;
  int       idle_percent = 0;
  int       late_end_percent = 0;
  int       messages_per_tag = 0;
  bit       empty_beats = 1'b1;
  bit       wide_bytes = 1'b0;
  // Messages of 2 to 5 runs of 100 steps, cut where a run of PAYLOAD_ALTERNATE ends
  bit       whole_runs = 1'b0;
  int       message_left[256];
  int       message_position[256];
  // Bytes of each tag since the run began, across messages, and its first step in the pattern
  int       stream_position[256];
  int       stream_offset[256];
  int       messages_sent[256];
  bit       late_end[256];

  function automatic bit [7:0] payload_byte(int tag, int position);
    int step_number;
    step_number = position / 2;
    case (payload_mode)
      PAYLOAD_AB: return $urandom_range(0, 1) ? "a" : "b";
      PAYLOAD_WIDE: return position % 2 == 0 ? wide_byte(tag % 8, $urandom_range(0, 31))
                                             : wide_byte((tag + 4) % 8, $urandom_range(0, 31));
      PAYLOAD_RARE: return position % 2 == 1 ? "a" : $urandom_range(0, 31) == 0 ? "c" : $urandom_range(0, 1) ? "a" : "b";
      PAYLOAD_ALTERNATE: begin
        // Runs of 100 steps, first "aa" and then "ba", over the tag's whole stream
        if (stream_position[tag] % 2 == 1) return "a";
        return ((stream_offset[tag] + stream_position[tag] / 2) / 100) % 2 == 1 ? "b" : "a";
      end
      PAYLOAD_FIRST_AB: begin
        bit [7:0] value;
        value = position % 2 == 1 ? "a" : $urandom_range(0, 1) ? "a" : "b";
        if (wide_bytes && $urandom_range(0, 1)) value = value == "a" ? 8'hFD : 8'h9E;
        return value;
      end
      PAYLOAD_ALPHABET: return alphabet[$urandom_range(0, alphabet.size() - 1)];
      PAYLOAD_H: return "h";
      default: begin
        // 100 steps on the ring ("d" every eighth), 99 two-hop steps, one closing step
        if (position % 2 == 1) return "a";
        if (step_number < 100) return step_number % 8 == 5 ? "d" : "a";
        if (step_number < 199) return "b";
        return "z";
      end
    endcase
  endfunction

  function automatic bit delivered(int tag);
    bit [31:0] entry;
    entry = model.steer[tag];
    return entry[STEER_MAPPED] && entry[13:8] < FLOWS && model.control[entry[18:16]];
  endfunction

  function automatic bit tag_done(int tag);
    return messages_per_tag != 0 && messages_sent[tag] >= messages_per_tag;
  endfunction

  function automatic bit [15:0] pick_lanes(int count, bit spread);
    bit [15:0] lanes;
    lanes = '0;
    if (count == 0) return lanes;
    if (!spread) return 16'((32'd1 << count) - 1);
    case ($urandom_range(0, 2))
      0: lanes = 16'((32'd1 << count) - 1);
      1: lanes = 16'(((32'd1 << count) - 1) << (16 - count));
      default: while ($countones(lanes) < count) lanes[$urandom_range(0, 15)] = 1'b1;
    endcase
    return lanes;
  endfunction

  function automatic beat_t next_beat(int tag);
    beat_t beat;
    int count;

    beat.tag = 8'(tag);
    for (int i = 0; i < 4; i++) beat.data[32*i +: 32] = $urandom;
    beat.keep = '0;
    beat.last = 1'b0;
    beat.idle = $urandom_range(0, 99) < idle_percent ? $urandom_range(1, 4) : 0;
    if (late_end[tag]) begin
      late_end[tag] = 1'b0;
      beat.last = 1'b1;
      messages_sent[tag]++;
      return beat;
    end
    if (message_left[tag] == 0 && whole_runs) begin
      message_left[tag] = 2 * (100 * $urandom_range(2, 5) - (stream_offset[tag] + stream_position[tag] / 2) % 100);
      message_position[tag] = 0;
    end else if (message_left[tag] == 0) begin
      message_left[tag] = $urandom_range(message_min, message_max);
      if (even_messages) message_left[tag] = message_left[tag] & ~1;
      if (message_left[tag] == 0) message_left[tag] = 2;
      message_position[tag] = 0;
    end
    count = message_left[tag] < 16 ? message_left[tag] : 16;
    if (keep_mode == KEEP_MIXED) begin
      case ($urandom_range(0, 7))
        0: count = delivered(tag) && empty_beats ? 0 : count;
        1: count = count < 3 ? count : $urandom_range(1, 3);
        2, 3: count = $urandom_range(count == 0 ? 0 : 1, count);
        default: ;
      endcase
    end
    beat.keep = pick_lanes(count, keep_mode == KEEP_MIXED);
    for (int lane = 0; lane < 16; lane++) begin
      if (beat.keep[lane]) begin
        beat.data[8*lane +: 8] = payload_byte(tag, message_position[tag]);
        message_position[tag]++;
        stream_position[tag]++;
      end
    end
    message_left[tag] -= count;
    if (message_left[tag] == 0) begin
      if ($urandom_range(0, 99) < late_end_percent) begin
        late_end[tag] = 1'b1;
      end else begin
        beat.last = 1'b1;
        messages_sent[tag]++;
      end
    end
    return beat;
  endfunction

  function automatic void reset_generator();
    traffic_on = 1'b0;
    traffic_tags.delete();
    traffic_random_order = 1'b0;
    payload_mode = PAYLOAD_AB;
    keep_mode = KEEP_FULL;
    message_min = 64;
    message_max = 256;
    even_messages = 1'b1;
    idle_percent = 0;
    late_end_percent = 0;
    messages_per_tag = 0;
    empty_beats = 1'b1;
    wide_bytes = 1'b0;
    whole_runs = 1'b0;
    for (int t = 0; t < 256; t++) begin
      message_left[t] = 0;
      message_position[t] = 0;
      stream_position[t] = 0;
      stream_offset[t] = 0;
      messages_sent[t] = 0;
      late_end[t] = 1'b0;
    end
  endfunction

  task automatic traffic_loop();
    forever begin
      @(negedge clk);
      if (!traffic_on || traffic_tags.size() == 0) continue;
      for (int tries = 0; source_queue.size() < 4 && tries < 2 * traffic_tags.size(); tries++) begin
        int tag;
        if (traffic_random_order) tag = traffic_tags[$urandom_range(0, traffic_tags.size() - 1)];
        else tag = traffic_tags[traffic_rotation++ % traffic_tags.size()];
        if (tag_done(tag)) continue;
        source_queue.push_back(next_beat(tag));
      end
    end
  endtask

  function automatic bit generator_done();
    foreach (traffic_tags[i]) if (!tag_done(traffic_tags[i])) return 1'b0;
    return 1'b1;
  endfunction

  // Queue one beat directly, outside the generator
  task automatic send(int tag, string text, bit last, int idle = 0);
    beat_t beat;
    beat.tag = 8'(tag);
    for (int i = 0; i < 4; i++) beat.data[32*i +: 32] = $urandom;
    beat.keep = pick_lanes(text.len(), 1'b0);
    for (int i = 0; i < text.len(); i++) beat.data[8*i +: 8] = text[i];
    beat.last = last;
    beat.idle = idle;
    source_queue.push_back(beat);
  endtask

  // End the message in progress of each tag with an empty TLAST beat
  task automatic close_messages(bit [7:0] tags[$]);
    foreach (tags[i]) begin
      if (message_left[tags[i]] != 0 || late_end[tags[i]] || message_position[tags[i]] != 0) begin
        send(tags[i], "", 1'b1);
        message_left[tags[i]] = 0;
        late_end[tags[i]] = 1'b0;
        message_position[tags[i]] = 0;
      end
    end
  endtask

  task automatic wait_source_empty(int limit = 100000);
    int waited;
    waited = 0;
    while ((source_queue.size() > 0 || source_busy) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail("ingress never took the queued beats");
  endtask

  //--------------------------------------------------------------------------------------------------
  // APB master

  event      apb_setup;
  longint    apb_setup_cycle = 0;
  longint    apb_ready_cycle = 0;
  realtime   apb_release_time = -1.0;
  int        apb_last_length = 0;
  // pclk edges from the end of the setup cycle to the one that samples apb_pready high, which the
  // specification gives as the access length
  int        apb_access_cycles = 0;
  bit [31:0] shadow_wdata_lo = '0;
  bit [31:0] shadow_wdata_hi = '0;
  bit [31:0] shadow_table_addr = '0;

  task automatic apb_abandon();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // One transfer; at_once starts its setup phase now instead of at the next falling pclk edge. The
  // transfer itself is made by the driver below, so that its steps are not repeated at every call.
  bit        apb_busy = 1'b0;
  bit        apb_write_request = 1'b0;
  bit [11:0] apb_address_request = '0;
  bit [31:0] apb_data_request = '0;
  bit        apb_at_once = 1'b0;
  bit [31:0] apb_read_result = '0;
  int        apb_result = APB_OK;

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                            output bit [31:0] read_data, output int result, input bit at_once = 1'b0);
    wait (!apb_busy);
    apb_write_request = write;
    apb_address_request = address;
    apb_data_request = write_data;
    apb_at_once = at_once;
    apb_busy = 1'b1;
    wait (!apb_busy);
    read_data = apb_read_result;
    result = apb_result;
  endtask

  // APB driver
  task automatic apb_transfer();
    int waited;
    apb_read_result = '0;
    apb_result = APB_ABANDONED;
    if (!apb_at_once) begin
      while (!presetn) @(posedge pclk);
      if ($realtime != apb_release_time) @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_write_request;
    apb_paddr = apb_address_request;
    if (apb_write_request) apb_pwdata = apb_data_request;
    apb_setup_cycle = cycle;
    ->apb_setup;
    @(posedge pclk or negedge presetn);
    if (!presetn) begin
      apb_abandon();
      return;
    end
    @(negedge pclk or negedge presetn);
    if (!presetn) begin
      apb_abandon();
      return;
    end
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        apb_abandon();
        return;
      end
      waited++;
      if (apb_pready === 1'b1) break;
      if (waited > 400) begin
        fail($sformatf("APB access to %03x got no pready", apb_address_request));
        apb_abandon();
        return;
      end
    end
    apb_last_length = waited + 1;
    apb_access_cycles = waited;
    apb_ready_cycle = cycle;
    apb_read_result = apb_prdata;
    apb_result = apb_pslverr === 1'b1 ? APB_ERROR : APB_OK;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_release_time = $realtime;
  endtask

  always begin
    wait (apb_busy);
    apb_transfer();
    apb_busy = 1'b0;
  end

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    int result;
    apb_access(1'b1, address, data, unused, result);
    if (result != APB_OK) fail($sformatf("write of %08x to %03x: result %0d", data, address, result));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    int result;
    apb_access(1'b0, address, 32'h0, data, result);
    if (result != APB_OK) fail($sformatf("read of %03x: result %0d", address, result));
  endtask

  task automatic apb_read_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s (%03x) reads %08x, expected %08x", what, address, data, expected));
  endtask

  // A transfer that must end with PSLVERR and, for a read, data 0
  task automatic apb_expect_error(bit write, bit [11:0] address, bit [31:0] data, string what);
    bit [31:0] read_data;
    int result;
    apb_access(write, address, data, read_data, result);
    if (result != APB_ERROR) fail($sformatf("%s (%03x): no PSLVERR", what, address));
    else if (!write && read_data !== 32'h0) fail($sformatf("%s (%03x): PSLVERR with data %08x", what, address,
                                                            read_data));
  endtask

  task automatic write_control(bit [7:0] value);
    apb_write(REG_CONTROL, {24'h0, value});
    model.write_control(value);
    used_engines |= value;
  endtask

  task automatic write_steer(int tag, bit [31:0] value);
    apb_write(steer_address(tag), value);
    model.write_steer(tag, value);
  endtask

  task automatic write_table_addr(int e, int table_number, int index);
    bit [31:0] value;
    value = {13'h0, 3'(e), 4'h0, 4'(table_number), 8'(index)};
    if (value != shadow_table_addr) begin
      apb_write(REG_TABLE_ADDR, value);
      shadow_table_addr = value;
    end
  endtask

  // Load table words into the given engines; each data register is written only when it changes
  task automatic load_rules(table_entry_t rules[$], bit [7:0] engines);
    foreach (rules[i]) begin
      if (rules[i].data[31:0] != shadow_wdata_lo) begin
        apb_write(REG_TABLE_WDATA_LO, rules[i].data[31:0]);
        shadow_wdata_lo = rules[i].data[31:0];
      end
      if (rules[i].table_number < 8 && rules[i].data[63:32] != shadow_wdata_hi) begin
        apb_write(REG_TABLE_WDATA_HI, rules[i].data[63:32]);
        shadow_wdata_hi = rules[i].data[63:32];
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (!engines[e]) continue;
        used_engines[e] = 1'b1;
        write_table_addr(e, rules[i].table_number, rules[i].index);
        apb_write(REG_TABLE_WRITE, $urandom);
        model.write_table(e, rules[i].table_number, rules[i].index,
                          rules[i].table_number < 8 ? {shadow_wdata_hi, shadow_wdata_lo} : rules[i].data);
      end
    end
  endtask

  // Read a table word back through TABLE_RDATA_LO and TABLE_RDATA_HI
  task automatic check_table_word(int e, int table_number, int index);
    bit [31:0] low;
    bit [31:0] high;
    bit [63:0] expected;
    bit [63:0] mask;
    write_table_addr(e, table_number, index);
    apb_read(REG_TABLE_RDATA_LO, low);
    apb_read(REG_TABLE_RDATA_HI, high);
    expected = model.read_table(e, table_number, index);
    mask = table_number < 8 ? 64'h3FFF_FFFF_FFFF_FFFF : 64'hFFFF_FFFF_FFFF_FFFF;
    if (((({high, low}) ^ expected) & mask) != 0)
      fail($sformatf("engine %0d table %0d index %0d reads %016x, expected %016x", e, table_number, index,
                     {high, low}, expected));
  endtask

  task automatic check_rules(table_entry_t rules[$], int e);
    foreach (rules[i]) check_table_word(e, rules[i].table_number, rules[i].index);
  endtask

  //--------------------------------------------------------------------------------------------------
  // Counters and status

  // Counters of every engine that the run loaded, enabled or sent beats to; the STEPS counter is read
  // again until it has caught up with the model. Engines that a run leaves alone keep their counters at
  // zero and are checked in the runs that use them, because each read costs about 95 core cycles.
  task automatic check_counters();
    bit [31:0] value;
    string names[COUNTERS] = '{"BEATS", "DROPS", "BYTES", "STEPS", "HOPS", "MATCHES", "ERRORS", "MESSAGES"};
    int order[COUNTERS] = '{COUNTER_STEPS, COUNTER_BEATS, COUNTER_DROPS, COUNTER_BYTES, COUNTER_HOPS,
                            COUNTER_MATCHES, COUNTER_ERRORS, COUNTER_MESSAGES};
    $display("  counters checked for engines %s", engine_list(used_engines));
    for (int e = 0; e < ENGINES; e++) begin
      if (!used_engines[e]) continue;
      foreach (order[i]) begin
        int k;
        k = order[i];
        apb_read(counter_address(e, k), value);
        for (int poll = 0; k == COUNTER_STEPS && value != model.counter[e][k] && poll < 40; poll++)
          apb_read(counter_address(e, k), value);
        if (value !== model.counter[e][k])
          fail($sformatf("engine %0d %s reads %0d, model %0d", e, names[k], value, model.counter[e][k]));
      end
    end
    apb_read(REG_UNMAPPED_DROPS, value);
    if (value !== model.unmapped_drops)
      fail($sformatf("UNMAPPED_DROPS reads %0d, model %0d", value, model.unmapped_drops));
  endtask

  // Wait until the STEPS counter of each engine has caught up with the model
  task automatic settle_steps(bit [7:0] engines);
    bit [31:0] value;
    for (int e = 0; e < ENGINES; e++) begin
      if (!engines[e]) continue;
      for (int poll = 0; poll < 60; poll++) begin
        apb_read(counter_address(e, COUNTER_STEPS), value);
        if (value == model.counter[e][COUNTER_STEPS]) break;
      end
    end
  endtask

  task automatic check_status();
    bit [31:0] expected;
    expected = {16'h0, model.control, ~model.control};
    apb_read_expect(REG_STATUS, expected, "STATUS");
  endtask

  // Steering entries read back while a run waits on traffic, for about the given number of cycles. Each
  // run starts at its own tag, so that the runs together read every entry that no traffic uses.
  int audit_tag = 0;

  task automatic steer_audit(int cycles);
    longint finish;
    int first;
    first = audit_tag;
    finish = cycle + cycles;
    while (cycle + 100 < finish) begin
      apb_read_expect(steer_address(audit_tag), model.steer[audit_tag], $sformatf("STEER %0d", audit_tag));
      audit_tag = (audit_tag + 1) % 256;
    end
    while (cycle < finish) @(posedge clk);
    if (audit_tag != first) $display("  steering entries %0d to %0d read back", first, (audit_tag + 255) % 256);
  endtask

  // Poll STATUS until the engine is disabled and idle
  task automatic wait_idle(int e, int limit_cycles);
    bit [31:0] value;
    longint started;
    started = cycle;
    forever begin
      apb_read(REG_STATUS, value);
      if (value[e]) break;
      if (cycle - started > limit_cycles) begin
        fail($sformatf("engine %0d not idle %0d cycles after it was disabled", e, limit_cycles));
        break;
      end
    end
  endtask

  task automatic wait_records(int limit_cycles, string what);
    int waited;
    waited = 0;
    while (model.outstanding() > 0 || source_queue.size() > 0 || source_busy) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("%s: %0d records still missing after %0d cycles", what, model.outstanding(), waited));
        for (int e = 0; e < ENGINES; e++)
          for (int c = 0; c < FLOWS; c++)
            if (model.outstanding_flow(e, c) > 0)
              $display("  engine %0d context %0d: %0d missing, next %016x", e, c, model.outstanding_flow(e, c),
                       model.expected[e][c][0]);
        break;
      end
    end
  endtask

  // Steering reads while beats wait at the hub, first beats of the tag that is read and then beats of
  // other tags. Beats of an unmapped tag or a disabled engine leave the hub one a cycle; a mapped tag of
  // an enabled engine gets empty TLAST beats, which wait for credits and read no table.
  task automatic steer_reads_in_traffic();
    int fillers[$];
    int mapped;
    bit [31:0] entry;

    mapped = -1;
    for (int t = 255; t >= 0; t--) begin
      entry = model.steer[t];
      if (!entry[STEER_MAPPED] || entry[13:8] >= FLOWS || !model.control[entry[18:16]]) fillers.push_back(t);
      else if (mapped < 0) mapped = t;
    end
    if (fillers.size() < 2) begin
      fail("bench fault: no two tags whose beats the hub drops");
      return;
    end
    for (int read = 0; read < 3; read++) begin
      int tag;
      tag = read == 1 && mapped >= 0 ? mapped : fillers[0];
      for (int i = 0; i < 150; i++) begin
        if (read == 2) send(fillers[1 + i % (fillers.size() - 1)], "0123456789abcdef", 1'b0);
        else if (tag == mapped) send(tag, "", 1'b1);
        else send(tag, "0123456789abcdef", i % 2 == 1);
      end
      repeat (4) @(posedge clk);
      apb_read_expect(steer_address(tag), model.steer[tag], $sformatf("STEER %0d with beats waiting", tag));
      source_queue.delete();
      wait_source_empty();
    end
  endtask

  // Drain the traffic, then compare every counter and STATUS with the model
  task automatic finish_run(int limit_cycles = 10000);
    traffic_on = 1'b0;
    ready_mode = READY_ALWAYS;
    wait_source_empty();
    steer_reads_in_traffic();
    wait_records(limit_cycles, "end of run");
    repeat (20) @(posedge clk);
    check_counters();
    check_status();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Resets and clocks

  // Reset edges are kept off the clock edges, where the order of events would be a race in zero-delay
  // simulation
  realtime clk_edge_time = 0.0;
  realtime pclk_edge_time = 0.0;

  always @(clk) clk_edge_time = $realtime;
  always @(pclk) pclk_edge_time = $realtime;

  task automatic avoid_edges();
    for (int tries = 0; tries < 20; tries++) begin
      if ($realtime - clk_edge_time > 0.06 && clk_edge_time + period_ns / 2.0 - $realtime > 0.06 &&
          $realtime - pclk_edge_time > 0.06 && pclk_edge_time + PCLK_PERIOD_NS / 2.0 - $realtime > 0.06) break;
      #(0.13);
    end
  endtask

  always @(negedge rst_n) begin
    model.core_reset();
    foreach (flow_bytes[e, c]) flow_bytes[e][c] = 0;
    shadow_wdata_lo = '0;
    shadow_wdata_hi = '0;
    shadow_table_addr = '0;
  end

  task automatic power_on_reset();
    #(1.3);
    avoid_edges();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(2.0 * RESET_NS);
    avoid_edges();
    rst_n = 1'b1;
    #(3.1);
    avoid_edges();
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    checks_armed = 1'b1;
    repeat (10) @(posedge clk);
  endtask

  // Engines that carry no traffic still get their counters checked, so start them from zero
  task automatic start_run(string what);
    $display("run %s: seed %0d, core clock %0.3f ns, pclk %0.3f ns", what, seed, period_ns, PCLK_PERIOD_NS);
    for (int e = 0; e < ENGINES; e++) begin
      engine_first_cycle[e] = -1;
      engine_last_record_cycle[e] = -1;
      for (int c = 0; c < FLOWS; c++) begin
        flow_records[e][c] = 0;
        flow_record_cycle[e][c] = 0;
        flow_record_count[e][c] = 0;
      end
    end
    used_engines = '0;
    reset_generator();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Throughput measurement from the counters

  typedef struct {
    bit [31:0] steps [ENGINES];
    longint    at [ENGINES];
    bit [31:0] bytes [ENGINES];
    longint    bytes_at [ENGINES];
    bit [31:0] hops [ENGINES];
  } snapshot_t;

  // The sampling cycle of a read is unknown within the transfer, but its offset from the setup phase is
  // about the same for every read, so differences between two snapshots keep only a few cycles of error.
  task automatic take_snapshot(bit [7:0] engines, output snapshot_t snapshot, input bit with_bytes = 1'b0,
                               input bit with_hops = 1'b0);
    for (int e = 0; e < ENGINES; e++) begin
      if (!engines[e]) continue;
      apb_read(counter_address(e, COUNTER_STEPS), snapshot.steps[e]);
      snapshot.at[e] = apb_setup_cycle;
      if (with_hops) apb_read(counter_address(e, COUNTER_HOPS), snapshot.hops[e]);
      if (!with_bytes) continue;
      apb_read(counter_address(e, COUNTER_BYTES), snapshot.bytes[e]);
      snapshot.bytes_at[e] = apb_setup_cycle;
    end
  endtask

  function automatic real steps_rate(int e, snapshot_t first, snapshot_t second);
    return real'(second.steps[e] - first.steps[e]) / real'(second.at[e] - first.at[e]);
  endfunction

  function automatic real lowest_steps(bit [7:0] engines, snapshot_t first, snapshot_t second);
    real lowest;
    lowest = 1.0e9;
    for (int e = 0; e < ENGINES; e++) begin
      if (!engines[e]) continue;
      $display("  engine %0d: %0.3f steps per cycle", e, steps_rate(e, first, second));
      if (steps_rate(e, first, second) < lowest) lowest = steps_rate(e, first, second);
    end
    return lowest;
  endfunction

  // Bytes per step come from the model; the end of the run checks them against the BYTES counters
  function automatic real total_bytes(bit [7:0] engines, snapshot_t first, snapshot_t second);
    real total;
    total = 0.0;
    for (int e = 0; e < ENGINES; e++) begin
      if (!engines[e] || model.counter[e][COUNTER_STEPS] == 0) continue;
      total += steps_rate(e, first, second) * real'(model.counter[e][COUNTER_BYTES]) /
               real'(model.counter[e][COUNTER_STEPS]);
    end
    return total;
  endfunction

  //--------------------------------------------------------------------------------------------------
  // Runs

  table_entry_t rules[$];

  // One throughput phase: traffic on the given number of contexts of every engine, measured over a window
  task automatic throughput_phase(int contexts, bit power_window, output real steps, output real bytes);
    snapshot_t first;
    snapshot_t second;
    longint accepted_start;
    longint stalls_start;
    longint window_start;

    traffic_tags.delete();
    for (int c = 0; c < contexts; c++)
      for (int e = 0; e < ENGINES; e++) traffic_tags.push_back(tag_of(e, c));
    traffic_on = 1'b1;
    repeat (800) @(posedge clk);

    take_snapshot(8'hFF, first);
    accepted_start = accepted_bytes;
    stalls_start = stall_cycles;
    window_start = cycle;
    if (power_window) $display("FIGURE window_start_ns %0.1f", $realtime);
    foreach (lane_values[lane, value]) lane_values[lane][value] = 1'b0;
    lane_watch = power_window;
    repeat (1500) @(posedge clk);
    take_snapshot(8'hFF, second);
    if (power_window) $display("FIGURE window_end_ns %0.1f", $realtime);
    lane_watch = 1'b0;
    traffic_on = 1'b0;

    // Every byte value on the ingress in the power window, so that its data toggles as in real traffic
    if (power_window) begin
      int fewest;
      int all;
      fewest = 256;
      all = 0;
      for (int value = 0; value < 256; value++) begin
        bit any;
        any = 1'b0;
        for (int lane = 0; lane < 16; lane++) any |= lane_values[lane][value];
        all += any;
      end
      for (int lane = 0; lane < 16; lane++) begin
        int count;
        count = 0;
        for (int value = 0; value < 256; value++) count += lane_values[lane][value];
        if (count < fewest) fewest = count;
      end
      $display("  power window: %0d byte values on the ingress, at least %0d in every lane", all, fewest);
      if (all < 256) fail($sformatf("power window carried %0d of the 256 byte values", all));
    end

    $display("  %0d flows per engine: ingress took %0.2f bytes per cycle, stalled in %0.1f%% of cycles", contexts,
             real'(accepted_bytes - accepted_start) / real'(cycle - window_start),
             100.0 * real'(stall_cycles - stalls_start) / real'(cycle - window_start));
    steps = lowest_steps(8'hFF, first, second);
    bytes = total_bytes(8'hFF, first, second);
  endtask

  // Every flow of every engine busy (or seven flows per engine), one hop a step, a match every eighth step
  task automatic run_throughput(int contexts, bit workload);
    real steps;
    real bytes;
    table_entry_t maps[$];

    start_run(workload ? "workload" : "seven flows");
    workload_rules(rules);

    // Bytes 8'hFD and 8'h9E step as "a" and "b", so that every bit of a byte takes both values
    if (!workload) begin
      rules.push_back(map_entry(1'b0, 8'hFD, all_lanes(1)));
      rules.push_back(map_entry(1'b1, 8'hFD, all_lanes(1)));
      rules.push_back(map_entry(1'b0, 8'h9E, all_lanes(2)));
      wide_bytes = 1'b1;
    end
    load_rules(rules, 8'hFF);

    // The workload's bytes take every value, in the classes of "a" and "b", so that the ingress, hub,
    // spine and engine inputs toggle as with real traffic while hops and matches stay as they are
    if (workload) begin
      for (int e = 0; e < ENGINES; e++) begin
        wide_map_rules(maps, e);
        load_rules(maps, 8'(1 << e));
      end
    end
    write_control(8'hFF);
    payload_mode = workload ? PAYLOAD_WIDE : PAYLOAD_FIRST_AB;
    message_min = 96;
    message_max = 512;
    throughput_phase(contexts, workload, steps, bytes);
    $display("FIGURE bytes_per_cycle %0.3f", bytes);
    $display("FIGURE steps_per_cycle %0.3f", steps);
    if (steps < 0.85) fail($sformatf("lowest engine took %0.3f steps per cycle, below 0.85", steps));
    if (bytes < 13.6) fail($sformatf("block took %0.3f bytes per cycle, below 13.6", bytes));

    // One counter of each engine cleared while the engines are quiet, a different one in each engine and
    // in each of the two runs
    wait_source_empty();
    settle_steps(8'hFF);
    for (int e = 0; e < ENGINES; e++) begin
      apb_write(counter_address(e, (e + (workload ? 0 : 4)) % COUNTERS), $urandom);
      model.clear_counter(e, (e + (workload ? 0 : 4)) % COUNTERS);
    end
    if (!workload) begin
      run_drain_check();
      run_enable_in_drain();
      run_mixed_beats();
    end
    finish_run();
  endtask

  // The enable set again while every engine still drains. With m_axis held, contexts 7 and 8 fill the
  // match path and context 15 gets one region of bytes and as many beats more as the input queue holds.
  // CONTROL is cleared and set again at once; the held beats are stepped under the old setting, and the
  // messages sent after the enable must then start afresh and be stepped whole.
  task automatic run_enable_in_drain();
    bit [7:0] matching[$];
    bit [7:0] last[$];

    for (int e = 0; e < ENGINES; e++) begin
      matching.push_back(tag_of(e, 7));
      matching.push_back(tag_of(e, 8));
      last.push_back(tag_of(e, 15));
    end
    wait_source_empty();
    settle_steps(8'hFF);
    ready_mode = READY_LOW;
    for (int i = 0; i < 3; i++) foreach (matching[j]) send(matching[j], "aabaaabaaabaaaba", 1'b0);
    for (int i = 0; i < REGION_BYTES / 16 + INPUT_CREDITS; i++) foreach (last[j]) send(last[j], "aaaaaaaaaaaaaaaa", 1'b0);
    wait_source_empty();
    repeat (40) @(posedge clk);

    write_control(8'h00);
    write_control(8'hFF);
    foreach (last[j]) send(last[j], "baaab", 1'b1);
    foreach (matching[j]) send(matching[j], "ba", 1'b1);
    repeat (100) @(posedge clk);
    ready_mode = READY_ALWAYS;
    wait_records(10000, "enable set again during a drain");
  endtask

  // Every engine gets beats of any TKEEP pattern, empty ones among them, and late message ends, first
  // from all engines at once and then back to back for one engine at a time, which runs out of credits
  task automatic run_mixed_beats();
    longint stalls_start;
    bit [7:0] ends[$];

    keep_mode = KEEP_MIXED;
    message_min = 1;
    message_max = 60;
    even_messages = 1'b0;
    late_end_percent = 20;
    traffic_on = 1'b1;
    repeat (600) @(posedge clk);
    stalls_start = stall_cycles;
    for (int e = 0; e < ENGINES; e++) begin
      traffic_tags.delete();
      for (int c = 0; c < 7; c++) traffic_tags.push_back(tag_of(e, c));
      repeat (60) @(posedge clk);
    end
    traffic_on = 1'b0;
    $display("  one engine at a time: ingress stalled in %0d of 480 cycles", stall_cycles - stalls_start);
    if (stall_cycles - stalls_start < 100) fail("ingress not held up by one engine's credits");

    // A message end that arrives late while the message's bytes are being fetched into the sixth slot
    // loaded. Five flows of each engine take longer messages and the first slots, a sixth gets two bytes,
    // and its empty TLAST beat follows after a gap of 0 to 15 cycles. A lost end would show in the next
    // message, which then does not start from the start state.
    for (int i = 0; i < 16 * ENGINES; i++) ends.push_back(tag_of(i % ENGINES, 13));
    wait_source_empty();
    repeat (100) @(posedge clk);
    foreach (ends[i]) begin
      for (int c = 8; c < 13; c++) send(tag_of(i % ENGINES, c), "aaaaaaaaaaaaaaaa", 1'b1);
      send(ends[i], "aa", 1'b0);
      send(ends[i], "", 1'b1, i / ENGINES);
      send(ends[i], "aaaa", 1'b1);
    end
  endtask

  // Every engine disabled while its regions are full and m_axis holds its steps back. An engine may show
  // idle in STATUS only once it has taken every step. Contexts 7 and 8 match on every second step and fill
  // the match path; the others never match, so the match FIFOs run empty long before the drain ends. All
  // slots are taken before context 3 queues messages that end at the first byte of seven region words, so
  // that the bytes of each later message land beside an end mark that is still in the buffer.
  task automatic run_drain_check();
    bit [7:0] waiting;
    bit [31:0] value;
    bit [31:0] steps;
    longint started;
    bit [7:0] tags[$];
    bit [7:0] matching[$];
    bit [7:0] quiet[$];
    string first;

    // Beats are queued from lists of tags, because Verilator would unroll loops with constant bounds
    // around every send and the bench would take much longer to compile
    for (int t = 0; t < ENGINES * TAGGED_FLOWS; t++) begin
      tags.push_back(8'(t));
      if (t / 8 == 7 || t / 8 == 8) matching.push_back(8'(t));
      else if (t / 8 != 3) quiet.push_back(8'(t));
    end
    close_messages(tags);
    wait_source_empty();
    settle_steps(8'hFF);
    ready_mode = READY_LOW;
    for (int i = 0; i < 3; i++) foreach (matching[j]) send(matching[j], "aabaaabaaabaaaba", 1'b0);
    for (int i = 0; i < 4; i++) foreach (quiet[j]) send(quiet[j], "aaaaaaaaaaaaaaaa", 1'b0);
    first = "baaabaaa";
    foreach (tags[t]) begin
      if (t / 8 != 3) continue;
      send(tags[t], first.substr(0, (8 - flow_bytes[t % 8][3] % 8) % 8), 1'b1);
      for (int i = 0; i < 7; i++) send(tags[t], "baaabaaa", 1'b1);
    end
    wait_source_empty();
    repeat (40) @(posedge clk);

    write_control(8'h00);
    ready_mode = READY_ALWAYS;
    waiting = 8'hFF;
    started = cycle;
    while (waiting != 0) begin
      apb_read(REG_STATUS, value);
      if (value[15:8] != 8'h00) fail($sformatf("STATUS %08x shows an engine enabled after CONTROL was cleared", value));
      for (int e = 0; e < ENGINES; e++) begin
        if (!waiting[e] || !value[e]) continue;
        apb_read(counter_address(e, COUNTER_STEPS), steps);
        if (steps != model.counter[e][COUNTER_STEPS])
          fail($sformatf("engine %0d showed idle after %0d of its %0d steps", e, steps, model.counter[e][COUNTER_STEPS]));
        waiting[e] = 1'b0;
      end
      if (cycle - started > 20000) begin
        fail($sformatf("engines %s not idle 20000 cycles after they were disabled", engine_list(waiting)));
        break;
      end
    end
    $display("  disabled with full regions: every engine idle after %0d cycles", cycle - started);
    wait_records(5000, "drain of every engine");
    write_control(8'hFF);
  endtask

  // Rates under any beat order: a full 16-byte beat in every cycle but the last of a message, each for a
  // random tag unless +order=turns sends them in turn, and messages of 200 to 800 bytes. STEPS and BYTES
  // (and HOPS if asked) are read after 3,000 cycles of traffic and again a window later, 10,000 cycles
  // unless given.
  bit  order_random = 1'b1;
  real rate_steps[ENGINES];
  real rate_bytes[ENGINES];
  real rate_hops[ENGINES];

  task automatic measure_rates(bit [7:0] engines, int window = 10000, bit with_hops = 1'b0);
    snapshot_t first;
    snapshot_t second;
    longint started;
    longint accepted_start;
    longint stalls_start;
    string order;

    traffic_random_order = order_random;
    message_min = 200;
    message_max = 800;
    traffic_on = 1'b1;
    repeat (3000) @(posedge clk);
    started = cycle;
    accepted_start = accepted_bytes;
    stalls_start = stall_cycles;
    take_snapshot(engines, first, 1'b1, with_hops);
`ifdef REX_BENCH_PROBES
    u_port_probe.clear();
    port_probe_on = engines[0];
`endif
    while (cycle < started + window) @(posedge clk);
    take_snapshot(engines, second, 1'b1, with_hops);
`ifdef REX_BENCH_PROBES
    port_probe_on = 1'b0;
    if (engines[0]) u_port_probe.report("engine 0");
`endif
    traffic_on = 1'b0;
    order = order_random ? "in random order" : "in turn";
    $display("  %0d tags, beats %s: ingress took %0.2f bytes per cycle, stalled in %0.1f%% of cycles",
             traffic_tags.size(), order,
             real'(accepted_bytes - accepted_start) / real'(cycle - started),
             100.0 * real'(stall_cycles - stalls_start) / real'(cycle - started));
    for (int e = 0; e < ENGINES; e++) begin
      rate_steps[e] = 0.0;
      rate_bytes[e] = 0.0;
      rate_hops[e] = 0.0;
      if (!engines[e]) continue;
      rate_steps[e] = steps_rate(e, first, second);
      rate_bytes[e] = real'(second.bytes[e] - first.bytes[e]) / real'(second.bytes_at[e] - first.bytes_at[e]);
      if (with_hops && second.steps[e] != first.steps[e])
        rate_hops[e] = real'(second.hops[e] - first.hops[e]) / real'(second.steps[e] - first.steps[e]);
    end
  endtask

  // One engine's steps per cycle, held to 0.85
  task automatic report_engine_rate(string what, int e = 0);
    $display("  engine %0d: %0.3f steps and %0.3f bytes per cycle, %0.2f hops a step", e, rate_steps[e], rate_bytes[e],
             real'(model.counter[e][COUNTER_HOPS]) / real'(model.counter[e][COUNTER_STEPS]));
    $display("FIGURE steps_per_cycle %0.3f", rate_steps[e]);
    if (rate_steps[e] < 0.85) fail($sformatf("%s: %0.3f steps per cycle, below 0.85", what, rate_steps[e]));
  endtask

  // Seven tags of engine 0, one hop a step to targets that the cache does not hold
  task automatic run_any_order();
    start_run("one hop a step, beats in any order");
    order_rules(rules);
    load_rules(rules, 8'h01);
    write_control(8'h01);
    for (int c = 0; c < 7; c++) traffic_tags.push_back(tag_of(0, c));
    payload_mode = PAYLOAD_FIRST_AB;
    measure_rates(8'h01);
    report_engine_rate("one hop a step");
    finish_run();
  endtask

  // Seven tags of engine 0, runs of 100 steps without a hop and 100 with two, each tag starting at a
  // random step of its first run
  task automatic run_hop_order();
    start_run("hops in runs, beats in any order");
    hop_order_rules(rules);
    load_rules(rules, 8'h01);
    write_control(8'h01);
    for (int c = 0; c < 7; c++) begin
      traffic_tags.push_back(tag_of(0, c));
      stream_offset[tag_of(0, c)] = $urandom_range(0, 99);
    end
    payload_mode = PAYLOAD_ALTERNATE;
    measure_rates(8'h01);
    report_engine_rate("hops in runs");
    finish_run();
  endtask

  // Hops in runs on a drawn engine, seven of its contexts and a table numbered at random. Messages hold 2 to
  // 5 runs, each tag starts at a random step of its first run, and the counters are read 12,000 cycles apart.
  task automatic run_hop_draw();
    bit [10:0] state[DRAW_STATES];
    bit used[2048];
    bit [1:0] mask[DRAW_ZERO + DRAW_FAR][2];
    int contexts[$];
    int order[$];
    int banks[8];
    string parts[3] = '{"F", "A", "B"};
    int engine;
    int period;
    int marked;
    int crossings;
    real expected;
    real weight;
    string text;

    start_run("hops in runs on a drawn table");
    engine = $urandom_range(0, ENGINES - 1);
    for (int c = 0; c < TAGGED_FLOWS; c++) contexts.push_back(c);
    for (int i = 0; i < 7; i++) begin
      int pick;
      int held;
      pick = $urandom_range(i, TAGGED_FLOWS - 1);
      held = contexts[i];
      contexts[i] = contexts[pick];
      contexts[pick] = held;
    end
    while (contexts.size() > 7) void'(contexts.pop_back());
    contexts.sort();

    // Distinct states, so none of the 32 targets is a start state
    foreach (used[i]) used[i] = 1'b0;
    for (int i = 0; i < DRAW_STATES; i++) begin
      do state[i] = 11'($urandom_range(0, 2047)); while (used[state[i]]);
      used[state[i]] = 1'b1;
    end

    // Marks on the transitions that the runs take, in a shuffled order, while they bring the expected rate
    // nearer one record in period steps. Of every 200 steps, 99 take the "aa" of the 13 Z words and 99 the
    // "ba" of the 16 B words. A crossing between the parts is marked one time in four.
    period = $urandom_range(7, 32);
    foreach (mask[i, j]) mask[i][j] = 2'd0;
    for (int i = 0; i < DRAW_ZERO + DRAW_FAR; i++) order.push_back(i);
    for (int i = 0; i < order.size() - 1; i++) begin
      int pick;
      int held;
      pick = $urandom_range(i, order.size() - 1);
      held = order[i];
      order[i] = order[pick];
      order[pick] = held;
    end
    expected = 0.0;
    marked = 0;
    foreach (order[n]) begin
      weight = order[n] < DRAW_ZERO ? 99.0 / (200.0 * DRAW_ZERO) : 99.0 / (200.0 * DRAW_FAR);
      if (expected + weight / 2.0 >= 1.0 / real'(period)) break;
      mask[order[n]][0] = 2'($urandom_range(1, 3));
      expected += weight;
      marked++;
    end
    crossings = 0;
    for (int i = 0; i < DRAW_ZERO + DRAW_FAR; i++) begin
      if ($urandom_range(0, 3) != 0) continue;
      mask[i][1] = 2'($urandom_range(1, 3));
      crossings++;
    end

    // The draw
    text = "";
    foreach (contexts[i]) text = {text, $sformatf(" %0d", contexts[i])};
    $display("  engine %0d, contexts%s", engine, text);
    text = "";
    for (int i = 0; i < DRAW_ZERO; i++) text = {text, $sformatf(" %03x", state[i])};
    $display("  Z0-Z12%s, START[1]-START[3] %03x %03x %03x", text, state[DRAW_ZERO], state[DRAW_ZERO + 1],
             state[DRAW_ZERO + 2]);
    foreach (parts[part]) begin
      text = "";
      for (int k = 0; k < DRAW_FAR; k++) text = {text, $sformatf(" %03x", state[DRAW_ZERO + 3 + DRAW_FAR * part + k])};
      $display("  %s0-%s15%s", parts[part], parts[part], text);
    end
    foreach (banks[b]) banks[b] = 0;
    for (int i = DRAW_ZERO + 3 + DRAW_FAR; i < DRAW_STATES; i++) banks[state[i][2:0]]++;
    $display("  targets in banks 0-7: %0d %0d %0d %0d %0d %0d %0d %0d, START[0] in bank %0d", banks[0], banks[1],
             banks[2], banks[3], banks[4], banks[5], banks[6], banks[7], state[0][2:0]);
    $display("  a record every %0d steps drawn: %0d run transitions marked (one in %0.1f expected), %0d crossings",
             period, marked, 1.0 / expected, crossings);

    hop_draw_rules(rules, state, mask);
    load_rules(rules, 8'(1 << engine));
    write_control(8'(1 << engine));
    text = "";
    foreach (contexts[i]) begin
      traffic_tags.push_back(tag_of(engine, contexts[i]));
      stream_offset[tag_of(engine, contexts[i])] = $urandom_range(0, 99);
      text = {text, $sformatf(" %0d", stream_offset[tag_of(engine, contexts[i])])};
    end
    $display("  first steps in the first run:%s", text);
    payload_mode = PAYLOAD_ALTERNATE;
    whole_runs = 1'b1;
    measure_rates(8'(1 << engine), 12000, 1'b1);
    $display("  %0.3f hops a step in the window, a record every %0.1f steps in the run", rate_hops[engine],
             real'(model.counter[engine][COUNTER_STEPS]) / real'(model.counter[engine][COUNTER_MATCHES]));
    $display("FIGURE hops_per_step %0.3f", rate_hops[engine]);
    report_engine_rate("hops in runs on a drawn table", engine);
    finish_run();
  endtask

  // Seven tags of engine 0 in group 0, hop runs whose second hop goes from START[1]'s word to START[0]
  task automatic run_start_hops();
    start_run("second hop from a start word");
    start_hop_rules(rules);
    load_rules(rules, 8'h01);
    write_control(8'h01);
    for (int c = 0; c < 7; c++) begin
      traffic_tags.push_back(tag_of(0, c));
      stream_offset[tag_of(0, c)] = $urandom_range(0, 99);
    end
    payload_mode = PAYLOAD_ALTERNATE;
    measure_rates(8'h01);
    report_engine_rate("second hop from a start word");
    finish_run();
  endtask

  // Every engine with 7 to 9 tags and a table with or without hops, held to 13.6 bytes per cycle
  task automatic run_block_order();
    string layout;
    bit [7:0] hopping;
    real total;
    real lowest;

    start_run("the block, beats in any order");
    layout = "";
    hopping = '0;
    for (int e = 0; e < ENGINES; e++) begin
      int tags;
      hopping[e] = $urandom_range(0, 1);
      tags = $urandom_range(7, 9);
      for (int c = 0; c < tags; c++) traffic_tags.push_back(tag_of(e, c));
      layout = {layout, $sformatf(" %0d%s", tags, hopping[e] ? "h" : "")};
    end
    $display("  tags per engine (h: one hop a step):%s", layout);
    block_rules(rules, 1'b1);
    if (hopping != 0) load_rules(rules, hopping);
    block_rules(rules, 1'b0);
    if (hopping != 8'hFF) load_rules(rules, ~hopping);
    write_control(8'hFF);
    payload_mode = PAYLOAD_RARE;
    measure_rates(8'hFF);
    total = 0.0;
    lowest = 1.0e9;
    for (int e = 0; e < ENGINES; e++) begin
      $display("  engine %0d: %0.3f steps and %0.3f bytes per cycle", e, rate_steps[e], rate_bytes[e]);
      total += rate_bytes[e];
      if (rate_steps[e] < lowest) lowest = rate_steps[e];
    end
    $display("  lowest engine %0.3f steps per cycle", lowest);
    $display("FIGURE bytes_per_cycle %0.3f", total);
    if (total < 13.6) fail($sformatf("block took %0.3f bytes per cycle, below 13.6", total));
    finish_run();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Steering writes that race their tag's beats

  // Beats at given cycles from now: beat i is accepted at[i] cycles after the first while
  // s_axis_tready stays high
  task automatic send_timed(beat_t beats[$], int at[$]);
    foreach (beats[i]) begin
      beats[i].idle = i == 0 ? at[0] : at[i] - at[i - 1] - 1;
      source_queue.push_back(beats[i]);
    end
  endtask

  function automatic beat_t make_beat(int tag, bit [7:0] bytes[$], bit last, bit spread = 1'b0);
    beat_t beat;
    int lane;
    beat.tag = 8'(tag);
    for (int i = 0; i < 4; i++) beat.data[32*i +: 32] = $urandom;
    beat.keep = pick_lanes(bytes.size(), spread);
    beat.last = last;
    beat.idle = 0;
    lane = 0;
    foreach (bytes[i]) begin
      while (!beat.keep[lane]) lane++;
      beat.data[8*lane +: 8] = bytes[i];
      lane++;
    end
    return beat;
  endfunction

  // Hold the beats and records of a tag before its steering entry is written
  function automatic void race_start(int tag);
    bit [31:0] entry;
    entry = model.steer[tag];
    race_on = 1'b1;
    race_tag = tag;
    race_engine = entry[18:16];
    race_context = entry[13:8];
    race_beats.delete();
    race_records.delete();
  endfunction

  // The steering write itself, with its setup and pready cycles
  task automatic race_write(bit [31:0] value);
    race_old = model.steer[race_tag];
    race_new = value & 32'h8007_3F03;
    fork
      begin
        @(apb_setup);
        race_setup = apb_setup_cycle;
      end
      write_steer(race_tag, value);
    join
    race_ready = apb_ready_cycle;
  endtask

  // Give the model the held beats once the records show which entry each message took. A beat that
  // starts a message takes the old entry when it was accepted before the write's setup phase, the new
  // one after its pready, and in between the group of the message's first record, which must be the old
  // or the new one. Every step of the tables used here reports, so each message with bytes has a record.
  task automatic race_settle(int limit_cycles, output string groups);
    int e;
    int c;
    int waited;
    bit [31:0] entry;

    e = race_engine;
    c = race_context;
    groups = "";
    waited = 0;
    while (race_beats.size() > 0 || model.outstanding_flow(e, c) > 0) begin
      held_beat_t held;
      bit [1:0] group;
      bit starts;
      bit free;

      // Records of the messages that the model already has
      if (model.outstanding_flow(e, c) > 0 && race_records.size() > 0) begin
        check_record(race_records.pop_front());
        continue;
      end

      // The next beat, once the group of a message that it starts is known
      if (model.outstanding_flow(e, c) == 0) begin
        held = race_beats[0];
        starts = held.beat.keep != 0 && !model.flow[e][c].in_message && !model.holds_byte(e, c);
        free = starts && held.at >= race_setup && held.at <= race_ready;
        if (!free || race_records.size() > 0) begin
          group = held.at < race_setup ? race_old[1:0] : race_new[1:0];
          if (free) begin
            group = race_records[0][RECORD_GROUP +: 2];
            if (group != race_old[1:0] && group != race_new[1:0]) begin
              fail($sformatf("tag %0d: a message accepted during its steering write took group %0d, neither %0d nor %0d",
                             race_tag, group, race_old[1:0], race_new[1:0]));
              group = race_old[1:0];
            end
          end
          if (starts) groups = {groups, $sformatf(" %0d", group)};
          entry = race_new;
          entry[1:0] = group;
          model.steer[race_tag] = entry;
          model_beat(held.beat);
          void'(race_beats.pop_front());
          continue;
        end
      end
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("tag %0d: %0d beats and %0d records of the steering race not settled after %0d cycles",
                       race_tag, race_beats.size(), model.outstanding_flow(e, c), limit_cycles));
        break;
      end
    end
    model.steer[race_tag] = race_new;
    race_on = 1'b0;
    while (race_records.size() > 0) check_record(race_records.pop_front());
  endtask

  function automatic bit tag_queued(int tag);
    if (source_busy && source_beat.tag == tag) return 1'b1;
    foreach (source_queue[i]) if (source_queue[i].tag == tag) return 1'b1;
    return 1'b0;
  endfunction

  // Wait until a tag's beats have left the source and its flow has taken every step of its messages;
  // every step of the tables used here reports
  task automatic wait_flow_idle(int tag, int limit_cycles);
    int waited;
    int e;
    int c;
    e = model.steer[tag][18:16];
    c = model.steer[tag][13:8];
    waited = 0;
    while (tag_queued(tag) || model.outstanding_flow(e, c) > 0 || model.flow[e][c].in_message ||
           model.holds_byte(e, c)) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("tag %0d not idle after %0d cycles", tag, limit_cycles));
        break;
      end
    end
  endtask

  // Engine 3: tag 3 (context 0) in group 1 and idle, tags 11 and 19 busy with a 16-byte beat every ten
  // cycles, about what two flows step. STEER[3] is written to group 3 while one-beat messages of tag 3 are
  // accepted 0, 3, 6, 10 and 13 cycles after the first, which comes 0 to 75 cycles after the write's
  // setup phase in steps of three, so that the entry changes between two of them in some trials. Every
  // message must be matched wholly in one group, and after pready in the new one.
  task automatic run_group_race();
    bit [7:0] values[$] = '{8'h30, 8'hb9, 8'he5, 8'h60, 8'h5e, 8'hc4};
    bit [7:0] messages[5][$];
    int offsets[5] = '{0, 3, 6, 10, 13};
    int lengths[5] = '{10, 5, 2, 3, 14};
    bit [31:0] entry;
    int straddled;

    start_run("group change racing its tag's beats");
    race_rules(rules, values);
    load_rules(rules, 8'h08);
    write_control(8'h08);
    messages[0] = '{8'h30, 8'hb9, 8'he5, 8'h60, 8'hb9, 8'h30, 8'h5e, 8'h60, 8'h5e, 8'hc4};
    for (int m = 1; m < 5; m++)
      for (int i = 0; i < lengths[m]; i++) messages[m].push_back(values[(3 * m + i) % values.size()]);

    straddled = 0;
    for (int trial = 0; trial < 26; trial++) begin
      beat_t beats[$];
      int at[$];
      int m;
      int i;
      longint first;
      bit [7:0] busy[$];
      string groups;
      string accepted;

      // Tag 3 idle in group 1, and the engine busy with the other two
      entry = {1'b1, 12'h0, 3'd3, 2'b00, 6'd0, 6'h0, 2'd1};
      if (model.steer[3] != entry) write_steer(3, entry);
      for (int k = 0; k < 16; k++) busy.push_back(values[$urandom_range(0, values.size() - 1)]);
      for (int k = 0; k < 12; k++) begin
        beats.push_back(make_beat(k % 2 ? 19 : 11, busy, 1'b0));
        at.push_back(10 * k);
      end
      send_timed(beats, at);
      wait_source_empty();
      wait_flow_idle(3, 2000);

      // The five messages and the busy beats around them, from the write's setup phase
      beats.delete();
      at.delete();
      m = 0;
      i = 0;
      for (int slot = 0; slot < 3 * trial + 60; slot++) begin
        if (m < 5 && slot == 3 * trial + offsets[m]) begin
          beats.push_back(make_beat(3, messages[m], 1'b1));
          at.push_back(slot);
          m++;
        end else if (slot % 10 == 0) begin
          beats.push_back(make_beat(i % 2 ? 19 : 11, busy, 1'b0));
          at.push_back(slot);
          i++;
        end
      end
      race_start(3);
      fork
        race_write({1'b1, 12'h0, 3'd3, 2'b00, 6'd0, 6'h0, 2'd3});
        begin
          @(apb_setup);
          send_timed(beats, at);
        end
      join
      wait_source_empty();

      accepted = "";
      foreach (race_beats[k]) begin
        accepted = {accepted, $sformatf(" +%0d", race_beats[k].at - race_beats[0].at)};
        if (k >= 5 || race_beats[k].at - race_beats[0].at != offsets[k])
          fail($sformatf("bench fault: trial %0d: tag 3 beat %0d accepted %0d cycles after the first", trial, k,
                         race_beats[k].at - race_beats[0].at));
      end
      if (race_beats.size() != 5) fail($sformatf("bench fault: trial %0d: %0d beats of tag 3 held", trial,
                                                  race_beats.size()));
      first = race_beats.size() > 0 ? race_beats[0].at - race_setup : -1;
      race_settle(3000, groups);
      $display("  trial %0d: beats of tag 3 at%s from cycle %0d of the write (pready at %0d), groups%s", trial,
               accepted, first, race_ready - race_setup, groups);
      if (groups.len() != 10) fail($sformatf("trial %0d: %0d messages settled, not 5", trial, groups.len() / 2));
      else if (groups.substr(1, 1) != groups.substr(9, 9)) straddled++;
    end
    $display("  %0d of 26 trials changed the entry between two messages of tag 3", straddled);
    if (straddled == 0) fail("no trial changed the entry between two messages of tag 3");
    send(11, "", 1'b1);
    send(19, "", 1'b1);
    finish_run();
  endtask

  // Random group changes on engine 3: twelve tags, messages of 1 to 100 bytes and beats of any TKEEP,
  // back-pressure on m_axis, so that flows are loaded, wait in the context store and are loaded again. In
  // each round one tag is left idle, and its entry is written to another group while a burst of its
  // messages, short and long, arrives.
  task automatic run_group_race_random();
    bit [7:0] tags[$];
    int changes;
    int straddled;

    start_run("group changes racing their tags' beats");
    alphabet.delete();
    while (alphabet.size() < 6) begin
      bit [7:0] value;
      bit seen;
      value = 8'($urandom_range(0, 255));
      seen = 1'b0;
      foreach (alphabet[i]) if (alphabet[i] == value) seen = 1'b1;
      if (!seen) alphabet.push_back(value);
    end
    race_group_rules(rules, alphabet);
    load_rules(rules, 8'h08);
    for (int c = 0; c < 12; c++) begin
      tags.push_back(tag_of(3, c));
      write_steer(tag_of(3, c), {1'b1, 12'h0, 3'd3, 2'b00, 6'(c), 6'h0, 2'($urandom_range(0, 3))});
    end
    write_control(8'h08);
    traffic_tags = tags;
    payload_mode = PAYLOAD_ALPHABET;
    keep_mode = KEEP_MIXED;
    message_min = 1;
    message_max = 100;
    even_messages = 1'b0;
    late_end_percent = 10;
    idle_percent = 10;
    traffic_random_order = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    traffic_on = 1'b1;
    repeat (500) @(posedge clk);

    changes = 0;
    straddled = 0;
    for (int round = 0; round < 10; round++) begin
      int pick;
      int tag;
      int c;
      bit [1:0] group;
      bit [7:0] closing[$];
      beat_t burst[$];
      int gaps[$];
      string groups;

      pick = $urandom_range(0, traffic_tags.size() - 1);
      tag = traffic_tags[pick];
      c = tag / 8;
      traffic_tags.delete(pick);
      closing.push_back(8'(tag));
      close_messages(closing);
      wait_flow_idle(tag, 5000);

      // Messages of 1 to 40 bytes in beats of 0 to 16, with gaps that spread them over the write
      while (burst.size() < 24) begin
        int left;
        left = $urandom_range(1, 40);
        while (left > 0) begin
          bit [7:0] bytes[$];
          int count;
          count = $urandom_range(0, 7) == 0 ? 0 : $urandom_range(1, left < 16 ? left : 16);
          for (int i = 0; i < count; i++) bytes.push_back(alphabet[$urandom_range(0, alphabet.size() - 1)]);
          left -= count;
          burst.push_back(make_beat(tag, bytes, left == 0, 1'b1));
          gaps.push_back($urandom_range(0, 8));
        end
      end

      // The first beats go to the head of the source queue, so that they reach the ingress within the
      // first few cycles of the write, where the entry may still be the old one
      gaps[0] = round % 5;
      for (int i = 1; i < 4 && i < gaps.size(); i++) gaps[i] = 0;
      group = 2'(model.steer[tag][1:0] + $urandom_range(1, 3));
      race_start(tag);
      fork
        race_write({1'b1, 12'h0, 3'd3, 2'b00, 6'(c), 6'h0, group});
        begin
          @(apb_setup);
          foreach (burst[i]) begin
            repeat (gaps[i]) @(negedge clk);
            if (i < 4) source_queue.insert(i, burst[i]);
            else source_queue.push_back(burst[i]);
          end
        end
      join
      while (tag_queued(tag)) @(posedge clk);
      race_settle(5000, groups);
      for (int i = 1; i + 2 <= groups.len(); i += 2) if (groups.substr(i, i) != groups.substr(1, 1)) begin
        straddled++;
        break;
      end
      changes++;
      $display("  round %0d: tag %0d to group %0d, %0d beats, messages took groups%s", round, tag, group, burst.size(),
               groups);
      traffic_tags.push_back(8'(tag));
    end
    $display("  %0d of %0d group changes fell between two messages of their tag", straddled, changes);
    if (straddled == 0) fail("no group change fell between two messages of its tag");
    traffic_on = 1'b0;
    wait_source_empty();
    close_messages(tags);
    finish_run();
  endtask

  // Every hop target in bank 0, more of them than the cache holds
  task automatic run_crowded();
    snapshot_t first;
    snapshot_t second;

    start_run("crowded bank");
    crowded_rules(rules);
    load_rules(rules, 8'h01);
    write_control(8'h01);
    for (int c = 0; c < TAGGED_FLOWS; c++) traffic_tags.push_back(tag_of(0, c));
    payload_mode = PAYLOAD_FIRST_AB;
    message_min = 96;
    message_max = 512;
    traffic_on = 1'b1;
    audit_tag = 128;
    steer_audit(600);
    take_snapshot(8'h01, first);
    steer_audit(2000);
    take_snapshot(8'h01, second);
    $display("  %0.2f hops per step", real'(model.counter[0][COUNTER_HOPS]) / real'(model.counter[0][COUNTER_STEPS]));
    $display("FIGURE crowded_steps_per_cycle %0.3f", lowest_steps(8'h01, first, second));
    finish_run();
  endtask

  // All flows alike: 100 steps without hops, then 100 with two hops, timed from the first beat to the
  // last record, which the closing step of every message produces
  task automatic run_hop_runs();
    longint elapsed;
    real rate;

    start_run("hops in runs");
    hop_run_rules(rules);
    load_rules(rules, 8'h01);
    write_control(8'h01);
    for (int c = 0; c < 16; c++) traffic_tags.push_back(tag_of(0, c));
    payload_mode = PAYLOAD_RUNS;
    message_min = 400;
    message_max = 400;
    messages_per_tag = 1;
    traffic_on = 1'b1;
    while (!generator_done()) @(posedge clk);
    wait_records(20000, "hops in runs");
    elapsed = engine_last_record_cycle[0] - engine_first_cycle[0];
    rate = real'(model.counter[0][COUNTER_STEPS]) / real'(elapsed);
    $display("  engine 0: %0d steps, %0d hops in %0d cycles", model.counter[0][COUNTER_STEPS],
             model.counter[0][COUNTER_HOPS], elapsed);
    $display("FIGURE runs_steps_per_cycle %0.3f", rate);
    if (rate < 0.85) fail($sformatf("%0.3f steps per cycle with hops in runs, below 0.85", rate));
    cache_cases();
    hop_case_files();
    finish_run();
  endtask

  // Steering entries of one engine's tags back to their reset values
  task automatic restore_steering(int e);
    for (int c = 0; c < TAGGED_FLOWS; c++)
      if (model.steer[tag_of(e, c)] != steer_reset_value(tag_of(e, c)))
        write_steer(tag_of(e, c), steer_reset_value(tag_of(e, c)));
  endtask

  // Hops in runs on engine 0 with the given table and one message per flow, timed from the first beat to
  // the last record and held to 0.85 steps per cycle
  task automatic hop_case(string name, table_entry_t case_rules[$], string messages[FLOWS]);
    table_entry_t fresh[$];
    bit [31:0] steps_before;
    longint elapsed;
    real rate;
    int longest;
    bit last;

    if (model.control[0]) begin
      write_control(model.control & 8'hFE);
      wait_idle(0, 5000);
    end
    restore_steering(0);

    // Words that the engine already holds are not written again
    foreach (case_rules[i])
      if (!model.table_known(0, case_rules[i].table_number, case_rules[i].index) ||
          model.read_table(0, case_rules[i].table_number, case_rules[i].index) != case_rules[i].data)
        fresh.push_back(case_rules[i]);
    load_rules(fresh, 8'h01);
    write_control(model.control | 8'h01);

    longest = 0;
    foreach (messages[c]) if (messages[c].len() > longest) longest = messages[c].len();
`ifdef REX_BENCH_PROBES
    step_interval_part("");
`endif
    engine_first_cycle[0] = -1;
    steps_before = model.counter[0][COUNTER_STEPS];
    for (int position = 0; position < longest; position += 16) begin
      for (int c = 0; c < FLOWS; c++) begin
        if (position >= messages[c].len()) continue;
        last = position + 16 >= messages[c].len();
        send(tag_of(0, c), messages[c].substr(position, last ? messages[c].len() - 1 : position + 15), last);
      end
    end
    wait_records(20000, name);
    elapsed = engine_last_record_cycle[0] - engine_first_cycle[0];
    rate = real'(model.counter[0][COUNTER_STEPS] - steps_before) / real'(elapsed);
    $display("  %s: %0d steps, %0d flows, in %0d cycles", name, model.counter[0][COUNTER_STEPS] - steps_before, FLOWS,
             elapsed);
    $display("FIGURE runs_steps_per_cycle_%s %0.3f", name, rate);
`ifdef REX_BENCH_PROBES
    step_interval_part(name);
`endif
    if (rate < 0.85) fail($sformatf("%s: %0.3f steps per cycle with hops in runs, below 0.85", name, rate));
  endtask

  // The committed cases of tests/cases/hop_runs, one table seed each; +hop_case=FILE runs one file alone
  task automatic hop_case_files();
    string names[$];
    string path;
    string line;
    string name;
    int index;

    if ($value$plusargs("hop_case=%s", path)) begin
      names.push_back(path);
    end else begin
      index = $fopen("tests/cases/hop_runs/index.txt", "r");
      if (index == 0) begin
        fail("tests/cases/hop_runs/index.txt cannot be read");
        return;
      end
      while ($fgets(line, index) != 0) begin
        if (line.len() == 0 || line[0] == "#") continue;
        if ($sscanf(line, "%s", name) == 1) names.push_back({"tests/cases/hop_runs/", name});
      end
      $fclose(index);
      if (names.size() < 5) fail($sformatf("tests/cases/hop_runs/index.txt names %0d cases", names.size()));
    end
    foreach (names[i]) begin
      table_entry_t case_rules[$];
      string messages[FLOWS];
      int file;
      int table_seed;
      int flows;

      file = $fopen(names[i], "r");
      if (file == 0) begin
        fail($sformatf("%s cannot be read", names[i]));
        continue;
      end
      table_seed = -1;
      flows = 0;
      while ($fgets(line, file) != 0) begin
        string kind;
        string which;
        int number;
        bit [63:0] value;
        string text;
        if (line.len() == 0 || line[0] == "#" || $sscanf(line, "%s", kind) != 1) continue;
        case (kind)
          "seed": void'($sscanf(line, "%s %d", kind, table_seed));
          "bank": begin
            void'($sscanf(line, "%s %h %h", kind, number, value));
            case_rules.push_back(state_entry(11'(number), value));
          end
          "map": begin
            void'($sscanf(line, "%s %s %h %h", kind, which, number, value));
            case_rules.push_back(map_entry(which == "second", 8'(number), value[31:0]));
          end
          "start": begin
            int group;
            void'($sscanf(line, "%s %d %h", kind, group, number));
            case_rules.push_back(start_entry(group, 11'(number)));
          end
          "message": begin
            int context_number;
            void'($sscanf(line, "%s %d %s", kind, context_number, text));
            if (context_number < FLOWS) messages[context_number] = text;
            flows++;
          end
          default: fail($sformatf("%s: unknown line %s", names[i], line));
        endcase
      end
      $fclose(file);
      if (table_seed < 0 || flows != FLOWS || case_rules.size() < 10) begin
        fail($sformatf("%s: table seed %0d, %0d messages, %0d table words", names[i], table_seed, flows,
                       case_rules.size()));
        continue;
      end
      hop_case($sformatf("seed%0d", table_seed), case_rules, messages);
    end
  endtask

  // Hops in runs on a table numbered at random, for the random runs
  task automatic random_hop_case();
    bit [10:0] state[10];
    bit used[2048];
    string messages[FLOWS];
    string text;

    foreach (used[i]) used[i] = 1'b0;
    for (int i = 0; i < 10; i++) begin
      do state[i] = 11'($urandom_range(0, 2047)); while (used[state[i]]);
      used[state[i]] = 1'b1;
    end
    $display("  hop run table: P0-P7 %03x %03x %03x %03x %03x %03x %03x %03x, Y1 %03x, Y2 %03x", state[0], state[1],
             state[2], state[3], state[4], state[5], state[6], state[7], state[8], state[9]);
    hop_run_numbered(rules, state);
    text = "";
    for (int step = 0; step < 200; step++) begin
      text = {text, "aa"};
      if (step < 100 && step % 8 == 5) text.putc(2 * step, "d");
      else if (step >= 100) text.putc(2 * step, step < 199 ? "b" : "z");
    end
    foreach (messages[c]) messages[c] = text;
    hop_case($sformatf("random%0d", seed), rules, messages);
  endtask

  // A short message against four endless streams, and the step interval of a single flow
  // Capture in test mode: with test_mode high both domains run on test_clk, here a copy of clk, and the
  // engines match as in functional use. No APB access is made while the APB front runs on test_clk.
  always @(clk or test_clock_follows) test_clk = test_clock_follows & clk;

  task automatic run_test_clock();
    longint records_before;
    start_run("test_clock");
    small_rules(rules, 1'b0);
    load_rules(rules, 8'h01);
    write_control(8'h01);
    for (int c = 0; c < TAGGED_FLOWS; c++) traffic_tags.push_back(tag_of(0, c));
    payload_mode = PAYLOAD_AB;
    message_min = 8;
    message_max = 200;
    even_messages = 1'b0;
    keep_mode = KEEP_MIXED;
    ready_mode = READY_RANDOM;
    ready_percent = 70;

    @(negedge clk);
    records_before = records_seen;
    test_clock_follows = 1'b1;
    test_mode = 1'b1;
    traffic_on = 1'b1;
    repeat (3000) @(posedge clk);
    traffic_on = 1'b0;
    ready_mode = READY_ALWAYS;
    wait_source_empty();
    wait_records(10000, "test mode");
    if (records_seen == records_before) fail("no record in test mode");
    @(negedge clk);
    test_mode = 1'b0;
    test_clock_follows = 1'b0;
    repeat (10) @(posedge clk);
    finish_run();
  endtask

  task automatic run_fairness();
    bit [7:0] streams[$];
    int waiting[2] = '{4, TAGGED_FLOWS - 1};
    int e;

    start_run("fairness");
    e = 0;
    hop_chain_rules(rules);
    load_rules(rules, 8'h01);
    write_control(8'h01);
    payload_mode = PAYLOAD_H;

    // One flow alone: two hops a step that miss the cache, and a record every step
    interval_check = 1'b1;
    interval_engine = e;
    interval_context = 5;
    for (int i = 0; i < 8; i++) send(tag_of(e, 5), "hhhhhhhhhhhhhhhh", i == 7);
    wait_records(5000, "single flow");
    interval_check = 1'b0;
    $display("  single flow: %0d step intervals seen, longest %0d cycles", interval_samples, interval_worst);
    if (interval_samples < 60) fail("single flow: too few step intervals seen");

    // Four streams that never run dry, and a short message on another context
    for (int c = 0; c < 4; c++) streams.push_back(tag_of(e, c));
    traffic_tags = streams;
    message_min = 1000000;
    message_max = 1000000;
    traffic_on = 1'b1;
    repeat (300) @(posedge clk);
    foreach (waiting[i]) serve_short_message(e, waiting[i], "four streams");

    // Ten streams, more than the slots. A stream that gives up its slot after 64 steps is ready again at
    // once. The short messages of the two highest contexts must still be served, and no stream may wait
    // longer than about three turns of 64 steps at six cycles a step.
    for (int c = 4; c < 10; c++) streams.push_back(tag_of(e, c));
    traffic_tags = streams;
    repeat (300) @(posedge clk);
    fork
      serve_short_message(e, TAGGED_FLOWS - 2, "ten streams");
      serve_short_message(e, TAGGED_FLOWS - 1, "ten streams");
      watch_streams(streams, 1500, 1200);
    join
    traffic_on = 1'b0;
    wait_source_empty();
    close_messages(streams);
    wait_records(5000, "streams");
    run_collisions();
    finish_run();
  endtask

  // Bank collisions on engine 6. Two flows loop on one word of bank 0 from the first slots of the two
  // read ports, which share a phase, so both ports want bank 0 in every turn; a short message between
  // them takes the pair in between and leaves at once. Priority changes on every collision, so a read
  // loses at most once and each flow takes a step at least every other turn.
  task automatic run_collisions();
    table_entry_t collide[$];
    bit [7:0] flows[$];

    collide.push_back(state_entry(11'd32, bank_word(label(1, 1), 11'd32, 2'd1, NEVER_B, 11'd0, 2'd0, 1'b0, 11'd0)));
    collide.push_back(start_entry(1, 11'd32));
    collide.push_back(map_entry(1'b0, "h", all_lanes(1)));
    collide.push_back(map_entry(1'b1, "h", all_lanes(1)));
    load_rules(collide, 8'h40);
    for (int c = 0; c < 3; c++) write_steer(tag_of(6, c), {1'b1, 12'h0, 3'd6, 2'b00, 6'(c), 6'h0, 2'd1});
    write_control(8'h41);
    flows.push_back(tag_of(6, 0));
    flows.push_back(tag_of(6, 2));
    flow_records[6][0] = 0;
    flow_records[6][2] = 0;
    send(flows[0], "hhhhhhhhhhhhhhhh", 1'b0);
    send(tag_of(6, 1), "hh", 1'b1);
    send(flows[1], "hhhhhhhhhhhhhhhh", 1'b0);
    foreach (flows[i]) send(flows[i], "hhhhhhhhhhhhhhhh", 1'b0);
    foreach (flows[i]) send(flows[i], "hhhhhhhhhhhhhhhh", 1'b1);
    for (int waited = 0; (flow_records[6][0] < 2 || flow_records[6][2] < 2) && waited < 1000; waited++)
      @(posedge clk);
    watch_streams(flows, 40, 6);
    wait_records(2000, "bank collisions");
  endtask

  // A 16-byte message on a context that waits among busy streams must be served within 2000 cycles
  task automatic serve_short_message(int e, int flow_context, string against);
    longint sent_at;
    bit [7:0] tag;

    tag = tag_of(e, flow_context);
    flow_records[e][flow_context] = 0;
    tag_accept_cycle[tag] = -1;
    send(tag, "hhhhhhhhhhhhhhhh", 1'b1);
    sent_at = cycle;
    while (tag_accept_cycle[tag] < 0 && cycle - sent_at < 2000) @(posedge clk);
    sent_at = tag_accept_cycle[tag];
    while (flow_records[e][flow_context] < 8 && cycle - sent_at < 2000) @(posedge clk);
    $display("  context %0d: its 8 records took %0d cycles against %s", flow_context, cycle - sent_at, against);
    if (sent_at < 0 || flow_records[e][flow_context] < 8)
      fail($sformatf("context %0d: short message not served within 2000 cycles against %s", flow_context, against));
    repeat (100) @(posedge clk);
  endtask

  // Every stream, which takes a record at every step, must have one at least every limit cycles
  task automatic watch_streams(bit [7:0] streams[$], int cycles, int limit);
    bit [7:0] late[$];
    longint worst;

    worst = 0;
    foreach (streams[i]) flow_record_cycle[streams[i] % 8][streams[i] / 8] = cycle;
    repeat (cycles) begin
      @(posedge clk);
      foreach (streams[i]) begin
        longint waited;
        waited = cycle - flow_record_cycle[streams[i] % 8][streams[i] / 8];
        if (waited > worst) worst = waited;
        if (waited == limit) late.push_back(streams[i]);
      end
    end
    $display("  %0d streams: longest wait for a step %0d cycles", streams.size(), worst);
    foreach (late[i])
      fail($sformatf("engine %0d context %0d: no step for %0d cycles among %0d streams", late[i] % 8, late[i] / 8,
                     limit, streams.size()));
  endtask

  // Default-target cache on engine 0, one flow at a time unless stated
  task automatic cache_cases();
    table_entry_t targets[$];

    write_control(8'h00);
    wait_idle(0, 3000);
    cache_rules(rules);
    load_rules(rules, 8'h01);
    for (int c = 1; c < 12; c++)
      if (c < 4 || c % 2 == 1) write_steer(tag_of(0, c), {1'b1, 12'h0, 3'd0, 2'b00, 6'(c), 6'h0, 2'(c < 4 ? c : 1)});
    write_control(8'h01);

    // Hops back to the start state are served by its cached word, so every step takes one turn
    for (int g = 0; g < 4; g++) begin
      probe_cycles.delete();
      probe_context = g;
      probe_on = 1'b1;
      send(tag_of(0, g), "aaaaaaaaaaaa", 1'b1);
      wait_records(1000, $sformatf("hops to the start state of group %0d", g));
      probe_on = 1'b0;
      if (probe_cycles.size() != 6) fail($sformatf("group %0d: %0d records of 6", g, probe_cycles.size()));
      for (int i = 1; i < probe_cycles.size(); i++)
        if (probe_cycles[i] - probe_cycles[i - 1] != 2)
          fail($sformatf("group %0d: step %0d ended %0d cycles after the one before, not one turn", g, i + 1,
                         probe_cycles[i] - probe_cycles[i - 1]));
    end

    // Hops to a state that differs from a start state in bit 10 only
    for (int g = 0; g < 4; g++) send(tag_of(0, g), "aabaaa", 1'b1);
    wait_records(2000, "start-state neighbours");

    // Label B of a cached start word, and label A where both labels match, on both read ports (contexts 4
    // to 11 are in groups 0 and 1 by turns)
    for (int c = 4; c < 12; c++) send(tag_of(0, c), c % 2 ? "aacacacacacacaca" : "aaaaaaaaaaaaaaaa", 1'b1);
    wait_records(3000, "label B of a cached word");

    // Four hop targets fill the recent entries in turn. Their words change while the engine is disabled,
    // and after the enable the same hops, in the same order, must read the new words.
    for (int round = 0; round < 2; round++) begin
      write_control(8'h00);
      wait_idle(0, 3000);
      if (round == 1) begin
        cache_targets(targets, 1'b1);
        load_rules(targets, 8'h01);
      end
      write_control(8'h01);
      send(tag_of(0, 0), "aadaaaaaaaaa", 1'b1);
      wait_records(1000, $sformatf("recent targets, round %0d", round));
    end
  endtask

  // Model sanity against steps worked out by hand from the interface document
  task automatic check_model_steps();
    step_t result;
    result = model.step(0, 2'd0, 11'd0, "a", "a", 1'b0);
    if (!(result.taken && result.next_state == 1 && result.mask == 0 && result.hops == 0)) fail("model: T0 aa");
    result = model.step(0, 2'd0, 11'd1, "b", "a", 1'b0);
    if (!(result.taken && result.next_state == 2 && result.mask == 1 && result.hops == 1)) fail("model: S1 ba");
    result = model.step(0, 2'd0, 11'd0, "f", "a", 1'b0);
    if (!(!result.taken && result.error && result.hops == 2 && result.next_state == 0)) fail("model: T0 fa");
    result = model.step(0, 2'd0, 11'd0, "e", "a", 1'b0);
    if (!(result.taken && result.next_state == 0 && result.mask == 3 && result.hops == 2)) fail("model: T0 ea");
    result = model.step(0, 2'd0, 11'd2, "c", "a", 1'b0);
    if (!(result.taken && result.next_state == 1 && result.mask == 0)) fail("model: S2 ca, A wins");
    result = model.step(0, 2'd2, 11'd8, "a", "a", 1'b0);
    if (!(result.taken && result.next_state == 1 && result.mask == 1)) fail("model: T2 aa in group 2");
    result = model.step(0, 2'd0, 11'd1, "a", "x", 1'b1);
    if (!(result.taken && result.next_state == 0 && result.mask == 3)) fail("model: S1 pad step");
    result = model.step(0, 2'd1, 11'd1, "b", "a", 1'b0);
    if (!(result.taken && result.next_state == 1 && result.mask == 2)) fail("model: group 1 lane");
    result = model.step(0, 2'd3, 11'd2, "c", "c", 1'b0);
    if (!(result.taken && result.next_state == 1 && result.mask == 0)) fail("model: class bits 7:6");
  endtask

  // Directed message cases on engine 0
  task automatic run_messages();
    int e;
    bit [7:0] late_tags[$];
    int order[$] = '{2, 3, 4, 1, 5, 6, 7};

    start_run("messages");
    e = 0;
    directed_rules(rules);
    load_rules(rules, 8'h01);
    write_control(8'h01);
    check_model_steps();
    alphabet = '{"a", "b", "c", "d", "e", "f"};

    // TKEEP patterns (zero, sparse, partial, full), odd and even lengths, late ends
    for (int c = 0; c < 8; c++) traffic_tags.push_back(tag_of(e, c));
    payload_mode = PAYLOAD_ALPHABET;
    keep_mode = KEEP_MIXED;
    message_min = 0;
    message_max = 40;
    even_messages = 1'b0;
    late_end_percent = 15;
    idle_percent = 10;
    traffic_random_order = 1'b1;
    messages_per_tag = 8;
    traffic_on = 1'b1;
    while (!generator_done()) @(posedge clk);
    traffic_on = 1'b0;
    wait_records(5000, "keep patterns");

    // Short messages queued in one region while their flow waits behind eight stalled flows
    ready_mode = READY_LOW;
    for (int c = 1; c < 9; c++) send(tag_of(e, c), "aaaaaaaaaaaaaaaa", 1'b1);
    repeat (200) @(posedge clk);
    send(tag_of(e, 9), "a", 1'b1);
    send(tag_of(e, 9), "bab", 1'b1);
    send(tag_of(e, 9), "", 1'b1);
    send(tag_of(e, 9), "ab", 1'b1);
    send(tag_of(e, 9), "c", 1'b1);
    send(tag_of(e, 9), "ababab", 1'b1);
    send(tag_of(e, 9), "e", 1'b0);
    send(tag_of(e, 9), "", 1'b1);
    send(tag_of(e, 9), "aaaa", 1'b1);
    repeat (200) @(posedge clk);
    if (flow_records[e][9] != 0) fail("queued messages: the flow stepped while the engine was stalled");
    ready_mode = READY_ALWAYS;
    wait_records(3000, "queued short messages");

    // The same messages back to back on a flow that is not held up
    send(tag_of(e, 10), "a", 1'b1);
    send(tag_of(e, 10), "bab", 1'b1);
    send(tag_of(e, 10), "", 1'b1);
    send(tag_of(e, 10), "ab", 1'b1);
    send(tag_of(e, 10), "c", 1'b1);
    send(tag_of(e, 10), "aaaaaa", 1'b1);
    wait_records(2000, "short messages");

    // A message end that arrives late, at a range of distances from its last bytes
    for (int gap = 0; gap < 16; gap++) begin
      send(tag_of(e, 11), gap % 3 == 2 ? "aaa" : "aa", 1'b0);
      send(tag_of(e, 11), "", 1'b1, gap);
      send(tag_of(e, 11), "aaaa", 1'b1);
      wait_records(1000, $sformatf("late end, gap %0d", gap));
    end

    // Late message ends for eight stalled flows, one in every slot. Each message has an even length and
    // matches at every step after the first, so m_axis held low soon stops the steps, and the end finds
    // an even number of bytes staged in the slot. The first four flows take the stepping slots and get
    // longer messages. The next message must start afresh, and its length moves the ends of the next
    // round to other places in the slots' staging rings.
    late_tags.delete();
    for (int c = 1; c < 9; c++) late_tags.push_back(tag_of(e, c));
    for (int round = 0; round < 12; round++) begin
      string text;
      text = "aaaaaaaaaaaaaaaa";
      ready_mode = READY_LOW;
      foreach (late_tags[i]) begin
        if (i < 4) send(late_tags[i], text, 1'b0);
        send(late_tags[i], text.substr(0, (i < 4 ? 13 : 15) - 2 * ((round * 3 + i) % 7)), 1'b0);
      end
      repeat (100) @(posedge clk);
      foreach (late_tags[i]) send(late_tags[i], "", 1'b1);
      repeat (30) @(posedge clk);
      foreach (late_tags[i]) send(late_tags[i], text.substr(0, 2 + round % 5), 1'b1);
      ready_mode = READY_ALWAYS;
      wait_records(3000, $sformatf("late ends on stalled flows, round %0d", round));
    end

    // Round-robin order of waiting flows. With m_axis held low, context 9 fills the match path and stalls
    // in the first slot; contexts 2 to 4 and 5 to 7 take the other pairs with long messages, and context 1,
    // with a short one, the second slot of the first pair. Contexts 0 and 14 then wait together, and after
    // context 7, the last one loaded, the order is 14 before 0. The first pair frees its slots first, one
    // after the other, so all records of context 14 must come before those of context 0.
    ready_mode = READY_LOW;
    for (int i = 0; i < 3; i++) send(tag_of(e, 9), "aaaaaaaaaaaaaaaa", i == 2);
    repeat (100) @(posedge clk);
    foreach (order[i]) begin
      if (order[i] != 1) send(tag_of(e, order[i]), "aaaaaaaaaaaaaaaa", 1'b0);
      if (order[i] != 1) send(tag_of(e, order[i]), "aaaaaaaaaaaaaaaa", 1'b0);
      send(tag_of(e, order[i]), "aaaaaaaa", 1'b1);
      wait_source_empty();
      repeat (10) @(posedge clk);
    end
    flow_records[e][0] = 0;
    flow_records[e][14] = 0;
    send(tag_of(e, 0), "aaaaaaaa", 1'b1);
    send(tag_of(e, 14), "aaaaaaaa", 1'b1);
    repeat (50) @(posedge clk);
    ready_mode = READY_ALWAYS;
    for (int waited = 0; flow_records[e][0] == 0 && flow_records[e][14] < 3 && waited < 3000; waited++)
      @(posedge clk);
    if (flow_records[e][14] < 3) fail("context 0 stepped before context 14, which was ahead of it in round-robin order");
    wait_records(3000, "round-robin order");

    // Two matches in one cycle: eight flows that match on every step
    for (int c = 0; c < 8; c++)
      for (int i = 0; i < 3; i++) send(tag_of(e, c), "aaaaaaaaaaaaaaaa", i == 2);
    wait_records(3000, "dense matches");

    // A third hop: a table error on every "f" step from the start state
    send(tag_of(e, 12), "fafafa", 1'b1);
    send(tag_of(e, 12), "eaebfa", 1'b1);
    wait_records(1000, "third hop");

    // Unmapped tags: mapped bit clear, and a context beyond FLOWS
    write_steer(200, 32'h0);
    write_steer(201, {1'b1, 12'h0, 3'd1, 2'b00, 6'(FLOWS + 8), 8'h00});
    send(200, "abababab", 1'b0);
    send(200, "", 1'b1);
    send(201, "abab", 1'b1);
    send(201, "ab", 1'b0, 3);
    wait_source_empty();
    repeat (20) @(posedge clk);

    // UNMAPPED_DROPS cleared by a write, then counting again
    apb_read_expect(REG_UNMAPPED_DROPS, model.unmapped_drops, "UNMAPPED_DROPS");
    apb_write(REG_UNMAPPED_DROPS, 32'h0000_0001);
    model.unmapped_drops = '0;
    apb_read_expect(REG_UNMAPPED_DROPS, 32'h0, "UNMAPPED_DROPS after a clear");
    send(200, "ab", 1'b1);
    wait_source_empty();
    repeat (20) @(posedge clk);
    write_steer(200, steer_reset_value(200));
    write_steer(201, steer_reset_value(201));

    // Group changes while the engine stays enabled: tag 8 is engine 0, context 1
    for (int g = 0; g < 4; g++) begin
      bit [1:0] group;
      group = 2'((g + 2) % 4);
      send(8, "aaaa", 1'b1);
      send(8, "baba", 1'b1);
      send(8, "cacaa", 1'b1);
      wait_records(1000, $sformatf("group change %0d", g));
      settle_steps(8'h01);
      write_steer(8, {1'b1, 12'h0, 3'd0, 2'b00, 6'd1, 6'h0, group});
    end
    send(8, "aaaa", 1'b1);
    send(8, "bab", 1'b1);
    finish_run();
  endtask

  // Reload one engine in the middle of an odd-length message while two others carry traffic
  task automatic run_reload();
    table_entry_t other[$];
    int target;

    start_run("reload");
    target = 2;
    small_rules(rules, 1'b0);
    load_rules(rules, 8'h07);
    write_control(8'h07);

    // Identification and read-only registers
    apb_read_expect(REG_ID, ID_VALUE, "ID");
    apb_read_expect(REG_FLOWS, FLOWS, "FLOWS");
    apb_write(REG_ID, 32'h1234_5678);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_TABLE_RDATA_HI, 32'hFFFF_FFFF);
    apb_read_expect(REG_ID, ID_VALUE, "ID after a write");
    apb_read_expect(REG_TABLE_WRITE, 32'h0, "TABLE_WRITE");
    apb_read_expect(12'h007, 32'h07, "CONTROL at a byte address with bits 1:0 set");

    // Traffic on engines 0 and 1, and odd bytes without TLAST on the engine to be reloaded
    for (int c = 0; c < TAGGED_FLOWS; c++)
      for (int e = 0; e < 2; e++) traffic_tags.push_back(tag_of(e, c));
    payload_mode = PAYLOAD_AB;
    message_min = 16;
    message_max = 200;
    even_messages = 1'b0;
    traffic_on = 1'b1;
    send(tag_of(target, 3), "abababababababa", 1'b0);
    send(tag_of(target, 4), "abababab", 1'b1);
    send(tag_of(target, 5), "aba", 1'b0);

    // Table accesses to an enabled engine fail and change nothing
    shadow_table_addr = 32'hFFFF_FFFF;
    write_table_addr(0, 1, 1);
    apb_expect_error(1'b1, REG_TABLE_WRITE, 32'h0, "table write to an enabled engine");
    apb_expect_error(1'b0, REG_TABLE_RDATA_LO, 32'h0, "table read from an enabled engine");

    // Unassigned addresses
    apb_expect_error(1'b0, 12'h028, 32'h0, "read of 0x028");
    apb_expect_error(1'b1, 12'h044, 32'h5A5A_5A5A, "write of 0x044");
    apb_expect_error(1'b0, 12'h200, 32'h0, "read of 0x200");
    apb_expect_error(1'b0, 12'h800, 32'h0, "read of 0x800");

    // Disable the engine: it finishes its steps, drops the odd bytes and becomes idle
    traffic_on = 1'b0;
    wait_source_empty();
    repeat (30) @(posedge clk);
    write_control(8'h03);
    traffic_on = 1'b1;
    wait_idle(target, 3000);
    send(tag_of(target, 3), "abab", 1'b1);
    send(tag_of(target, 6), "ab", 1'b0);

    // Errors on an idle engine: table number and START index out of range
    write_table_addr(target, 11, 0);
    apb_expect_error(1'b1, REG_TABLE_WRITE, 32'h0, "table 11 write");
    write_table_addr(target, 15, 3);
    apb_expect_error(1'b0, REG_TABLE_RDATA_LO, 32'h0, "table 15 read");
    write_table_addr(target, TABLE_START, 4);
    apb_expect_error(1'b1, REG_TABLE_WRITE, 32'h0, "START index 4 write");

    // Reserved bits read 0
    apb_write(REG_TABLE_ADDR, 32'hFFFF_FFFF);
    apb_read_expect(REG_TABLE_ADDR, 32'h0007_0FFF, "TABLE_ADDR reserved bits");
    shadow_table_addr = 32'h0007_0FFF;
    write_steer(77, 32'hFFFF_FFFF);
    apb_read_expect(steer_address(77), 32'h8007_3F03, "STEER reserved bits");
    write_steer(77, steer_reset_value(77));

    // New tables for the idle engine while the others run, read back word by word
    small_rules(other, 1'b1);
    other.push_back(start_entry(3, 11'd20));
    load_rules(other, 8'(1 << target));
    check_rules(other, target);
    apb_read_expect(REG_TABLE_WDATA_LO, shadow_wdata_lo, "TABLE_WDATA_LO");

    // Enable it again; every flow starts a new message, including those that held odd bytes
    traffic_on = 1'b0;
    wait_source_empty();
    repeat (30) @(posedge clk);
    write_control(8'h07);
    send(tag_of(target, 3), "aaaa", 1'b1);
    send(tag_of(target, 5), "babaa", 1'b1);
    send(tag_of(target, 6), "ba", 1'b1);
    for (int c = 8; c < 16; c++) traffic_tags.push_back(tag_of(target, c));
    traffic_on = 1'b1;
    repeat (700) @(posedge clk);

    // Counter clear by a write while the engine is quiet
    traffic_on = 1'b0;
    wait_records(10000, "reload traffic");
    settle_steps(8'(1 << target));
    apb_write(counter_address(target, COUNTER_MATCHES), 32'hFFFF_FFFF);
    model.clear_counter(target, COUNTER_MATCHES);
    apb_read_expect(counter_address(target, COUNTER_MATCHES), 32'h0, "MATCHES after a clear");

    // The word that the refused write aimed at is unchanged
    write_control(8'h06);
    wait_idle(0, 3000);
    check_table_word(0, 1, 1);
    finish_run();
  endtask

  // Back-pressure on m_axis, a credit stall behind one engine, and back-to-back beats
  task automatic run_stalls();
    longint stalls_start;

    start_run("stalls");
    small_rules(rules, 1'b0);
    load_rules(rules, 8'h0F);
    write_control(8'h0F);
    for (int c = 0; c < TAGGED_FLOWS; c++)
      for (int e = 0; e < 4; e++) traffic_tags.push_back(tag_of(e, c));
    payload_mode = PAYLOAD_AB;
    message_min = 8;
    message_max = 300;
    even_messages = 1'b0;
    keep_mode = KEEP_MIXED;
    late_end_percent = 15;

    // Records held back until every match path is full and the ingress stops
    ready_mode = READY_LOW;
    traffic_on = 1'b1;
    stalls_start = stall_cycles;
    audit_tag = 158;
    steer_audit(1000);
    $display("  m_axis held: ingress stalled in %0d of 1000 cycles", stall_cycles - stalls_start);
    if (records_seen != 0) fail("records taken while m_axis_tready was low");
    if (stall_cycles - stalls_start < 300) fail("ingress not held up by a full match path");
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    steer_audit(1000);
    ready_mode = READY_BURSTS;
    steer_audit(1000);
    ready_mode = READY_ALWAYS;
    traffic_on = 1'b0;
    wait_records(10000, "back-pressure");

    // Back-to-back full beats for one engine only
    traffic_tags.delete();
    for (int c = 0; c < TAGGED_FLOWS; c++) traffic_tags.push_back(tag_of(3, c));
    keep_mode = KEEP_FULL;
    message_min = 200;
    message_max = 400;
    stalls_start = stall_cycles;
    traffic_on = 1'b1;
    steer_audit(800);
    $display("  one engine: ingress stalled in %0d of 800 cycles", stall_cycles - stalls_start);
    if (stall_cycles - stalls_start < 300) fail("ingress not held up by one engine's credits");

    // The others join with random gaps and random back-pressure
    for (int c = 0; c < TAGGED_FLOWS; c++)
      for (int e = 0; e < 3; e++) traffic_tags.push_back(tag_of(e, c));
    traffic_random_order = 1'b1;
    idle_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    steer_audit(1000);
    finish_run();
  endtask

  // Random tables, random traffic and random back-pressure on one engine
  task automatic run_random();
    start_run("random");
    random_rules(rules, alphabet);
    load_rules(rules, 8'h01);
    check_table_word(0, rules[1].table_number, rules[1].index);
    write_control(8'h01);

    // A few tags in other groups, and one unmapped
    for (int i = 0; i < 8; i++) begin
      int tag;
      tag = tag_of(0, $urandom_range(0, TAGGED_FLOWS - 1));
      write_steer(tag, {1'b1, 12'h0, 3'd0, 2'b00, model.steer[tag][13:8], 6'h0, 2'($urandom_range(0, 3))});
    end
    write_steer(tag_of(0, TAGGED_FLOWS - 2), 32'h0);

    for (int c = 0; c < TAGGED_FLOWS; c++) traffic_tags.push_back(tag_of(0, c));
    payload_mode = PAYLOAD_ALPHABET;
    keep_mode = KEEP_MIXED;
    message_min = 0;
    message_max = 120;
    even_messages = 1'b0;
    late_end_percent = 10;
    idle_percent = 15;
    traffic_random_order = 1'b1;
    ready_mode = READY_BURSTS;
    traffic_on = 1'b1;
    audit_tag = (213 + 35 * (seed - 1)) % 256;
    steer_audit(1500);

    // The engine off and on again in mid-traffic
    traffic_on = 1'b0;
    wait_source_empty();
    repeat (30) @(posedge clk);
    write_control(8'h00);
    traffic_on = 1'b1;
    wait_idle(0, 5000);
    traffic_on = 1'b0;
    wait_source_empty();
    repeat (30) @(posedge clk);
    write_control(8'h01);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    traffic_on = 1'b1;
    steer_audit(1500);
    traffic_on = 1'b0;
    ready_mode = READY_ALWAYS;
    wait_records(10000, "random traffic");
    random_hop_case();
    finish_run();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Spine stages

  // Engines 4 (south row) and 7 (north row) are the farthest from the hub, and 5 is one of those next to
  // it. Their beats take turns, one a cycle, so that the three BEATS counters together place an enable
  // change between two accepted beats.
  int       spine_engines[3] = '{4, 7, 5};
  bit [7:0] spine_mask = 8'hB0;
  bit       spine_covered[2][ENGINES][7];
  int       spine_idle_accesses = 0;
  int       spine_busy_accesses = 0;
  bit [15:0] spine_refused[$];

  // Short beats, the spine engines in turn and four contexts each; empty beats carry TLAST
  task automatic queue_spine_stream(int beats);
    for (int i = 0; i < beats; i++) begin
      string text;
      int count;
      count = $urandom_range(0, 3);
      text = "";
      for (int j = 0; j < count; j++) text = {text, $urandom_range(0, 1) ? "a" : "b"};
      send(tag_of(spine_engines[i % 3], (i / 3) % 4), text, count == 0 || $urandom_range(0, 3) == 0);
    end
  endtask

  // Where the held beats went. The hub takes beats in order, so one enable change splits each engine's
  // held beats into those under the old setting and those under the new one, at the same cycle for every
  // engine. Beats accepted after the write's pready follow the new setting.
  task automatic settle_held(bit [7:0] new_control, longint ready);
    bit [31:0] value;
    int split[ENGINES];
    int delivered_count;
    int beats;
    longint last_old;
    longint first_new;
    bit seen[longint];
    bit whole;
    int direction;

    wait_source_empty();
    repeat (10) @(posedge clk);
    last_old = -1;
    first_new = 64'h7FFF_FFFF_FFFF_FFFF;
    direction = new_control & held_engines ? 1 : 0;
    for (int e = 0; e < ENGINES; e++) begin
      if (!held_engines[e]) continue;
      apb_read(counter_address(e, COUNTER_BEATS), value);
      beats = held_beats[e].size();
      delivered_count = int'(value - model.counter[e][COUNTER_BEATS]);
      if (delivered_count < 0 || delivered_count > beats) begin
        fail($sformatf("engine %0d: BEATS grew by %0d over %0d held beats", e, delivered_count, beats));
        delivered_count = delivered_count < 0 ? 0 : beats;
      end
      split[e] = new_control[e] ? beats - delivered_count : delivered_count;
      foreach (held_beats[e][i]) begin
        seen[held_beats[e][i].at] = 1'b1;
        if (i < split[e] && held_beats[e][i].at > last_old) last_old = held_beats[e][i].at;
        if (i >= split[e] && held_beats[e][i].at < first_new) first_new = held_beats[e][i].at;
        if (i < split[e] && held_beats[e][i].at > ready)
          fail($sformatf("engine %0d: beat accepted %0d cycles after the CONTROL write's pready took the old setting",
                         e, held_beats[e][i].at - ready));
      end
    end
    if (last_old >= first_new)
      fail($sformatf("the enable change fell at different beats for different engines (old to cycle %0d, new from %0d)",
                     last_old, first_new));

    // Offset of each beat under the old setting: cycles from its acceptance to that of the last such beat
    whole = 1'b1;
    for (longint at = first_new - 7; at <= first_new; at++) if (!seen.exists(at)) whole = 1'b0;
    for (int e = 0; e < ENGINES && whole; e++) begin
      if (!held_engines[e]) continue;
      for (int i = 0; i < split[e]; i++)
        if (first_new - 1 - held_beats[e][i].at < 7)
          spine_covered[direction][e][first_new - 1 - held_beats[e][i].at] = 1'b1;
    end

    // The model takes the beats in that order, and then the records that were held back
    for (int e = 0; e < ENGINES; e++)
      if (held_engines[e]) for (int i = 0; i < split[e]; i++) model_beat(held_beats[e][i].beat);
    model.write_control(new_control);
    used_engines |= new_control;
    for (int e = 0; e < ENGINES; e++)
      if (held_engines[e]) for (int i = split[e]; i < held_beats[e].size(); i++) model_beat(held_beats[e][i].beat);
    held_engines = '0;
    for (int e = 0; e < ENGINES; e++) begin
      foreach (held_records[e][i]) take_record(held_records[e][i]);
      held_records[e].delete();
      held_beats[e].delete();
    end
  endtask

  // The table entry that an enable change's access reaches
  function automatic void spine_access(int trial, output int target, output int table_number, output int index);
    target = trial % 2 == 0 ? 4 : 7;
    table_number = trial % 3 == 2 ? (trial % 2 == 1 ? TABLE_MAP_SECOND : TABLE_MAP_FIRST) : trial % 8;
    index = table_number < 8 ? 8'h80 + trial : 8'hC0 + trial;
  endfunction

  // One enable change of the spine engines while their beats stream in. A table access to engine 4 or 7
  // follows at once: refused while the engine is enabled, and carried out only once it is idle. With
  // m_axis held and more records than the merger takes, the engine is still busy when the access arrives.
  // The stream starts at a distance from the pclk edges that differs from trial to trial, so that the
  // change falls next to each engine's beats in turn.
  task automatic spine_toggle(int trial, bit enable, bit hold);
    bit [7:0] new_control;
    int target;
    int table_number;
    int index;
    bit [31:0] unused;
    bit [31:0] low;
    bit [31:0] high;
    bit [63:0] expected;
    int write_result;
    int read_result;
    longint ready;

    new_control = enable ? model.control | spine_mask : model.control & ~spine_mask;
    spine_access(trial, target, table_number, index);

    // Address and data go first, so that only TABLE_WRITE remains after the change
    write_table_addr(target, table_number, index);
    shadow_wdata_lo = $urandom;
    apb_write(REG_TABLE_WDATA_LO, shadow_wdata_lo);
    if (table_number < 8) begin
      shadow_wdata_hi = $urandom;
      apb_write(REG_TABLE_WDATA_HI, shadow_wdata_hi);
    end
    wait_records(3000, "spine beats before an enable change");

    held_engines = spine_mask;
    if (hold) begin
      ready_mode = READY_LOW;
      for (int i = 0; i < 3; i++) send(tag_of(target, 5), "babababababababa", 1'b0);
    end
    repeat (trial / 2) @(posedge clk);
    queue_spine_stream(100);
    apb_write(REG_CONTROL, {24'h0, new_control});
    ready = apb_ready_cycle;

    apb_access(1'b1, REG_TABLE_WRITE, $urandom, unused, write_result);
    apb_access(1'b0, REG_TABLE_RDATA_LO, 32'h0, low, read_result);
    high = '0;
    if (read_result == APB_OK && table_number < 8) apb_read(REG_TABLE_RDATA_HI, high);
    ready_mode = READY_ALWAYS;
    if (hold && write_result != APB_ERROR)
      fail($sformatf("engine %0d took a table write while it held records", target));
    if (enable) begin
      if (write_result != APB_ERROR)
        fail($sformatf("table write to engine %0d just after its enable: no PSLVERR", target));
      if (read_result != APB_ERROR || low !== 32'h0)
        fail($sformatf("table read from engine %0d just after its enable: result %0d, data %08x", target, read_result,
                       low));
      spine_refused.push_back({target[3:0], table_number[3:0], index[7:0]});
    end else begin
      if (write_result == APB_OK) begin
        model.write_table(target, table_number, index, table_number < 8 ? {shadow_wdata_hi, shadow_wdata_lo}
                                                                        : {32'h0, shadow_wdata_lo});
        spine_idle_accesses++;
      end else begin
        spine_busy_accesses++;
      end
      if (write_result == APB_ABANDONED || read_result == APB_ABANDONED) fail("table access abandoned");
      if (read_result == APB_OK) begin
        expected = model.read_table(target, table_number, index);
        if ((({high, low} ^ expected) & 64'h3FFF_FFFF_FFFF_FFFF) != 0)
          fail($sformatf("engine %0d table %0d index %0d reads %016x just after its disable, expected %016x", target,
                         table_number, index, {high, low}, expected));
      end else begin
        if (low !== 32'h0) fail($sformatf("refused table read gave %08x", low));
        if (write_result == APB_OK)
          fail($sformatf("engine %0d took a table write but refused the read after it", target));
      end
    end
    settle_held(new_control, ready);
  endtask

  // Beats, enables, table accesses and resets on their way to the farthest engines of both rows
  task automatic run_spine();
    start_run("spine stages");
    spine_rules(rules);
    // Every entry that the enable changes read is loaded first, as software loads a table before it
    // enables the engine: the specification leaves the content of a never-written entry undefined.
    for (int trial = 0; trial < 18; trial++) begin
      int target;
      int table_number;
      int index;
      spine_access(trial, target, table_number, index);
      rules.push_back('{table_number: 4'(table_number), index: 8'(index), data: 64'h0});
    end
    load_rules(rules, spine_mask);
    for (int i = 0; i < 2; i++)
      for (int c = 1; c < 4; c++)
        write_steer(tag_of(spine_engines[i], c), {1'b1, 12'h0, 3'(spine_engines[i]), 2'b00, 6'(c), 6'h0, 2'(c)});
    write_control(spine_mask);
    foreach (spine_covered[d, e, k]) spine_covered[d][e][k] = 1'b0;

    // Enable changes in turn, each at its own distance from the stream's start, and then two with the
    // records held back
    for (int trial = 0; trial < 18; trial++) spine_toggle(trial, trial % 2 == 1, trial >= 14);
    $display("  table access just after a disable: engine idle %0d times, still busy %0d times", spine_idle_accesses,
             spine_busy_accesses);
    for (int d = 0; d < 2; d++) begin
      foreach (spine_engines[i]) begin
        string offsets;
        int e;
        e = spine_engines[i];
        offsets = "";
        for (int k = 0; k < 7; k++) if (spine_covered[d][e][k]) offsets = {offsets, $sformatf(" %0d", k)};
        $display("  engine %0d %s with beats in flight at offsets%s", e, d ? "enabled" : "disabled", offsets);
        for (int k = 0; k < 7; k++)
          if (!spine_covered[d][e][k] && i < 2)
            fail($sformatf("engine %0d never %s with a beat accepted %0d cycles before", e,
                           d ? "enabled" : "disabled", k));
      end
    end

    // The refused writes changed nothing
    wait_records(3000, "spine beats");
    write_control(8'h00);
    wait_idle(4, 3000);
    wait_idle(7, 3000);
    foreach (spine_refused[i]) check_table_word(spine_refused[i][15:12], spine_refused[i][11:8], spine_refused[i][7:0]);
    write_control(spine_mask);

    // A core reset 0 to 6 cycles after a beat for engine 4, with beats of every spine engine behind it
    for (int k = 0; k < 7; k++) begin
      queue_spine_stream(60);
      repeat (20) @(posedge clk);
      do @(beat_taken); while (taken_engine != 4);
      repeat (k) @(posedge clk);
      #(0.3 * period_ns);
      avoid_edges();
      rst_n = 1'b0;
      source_queue.delete();
      #(RESET_NS);
      avoid_edges();
      rst_n = 1'b1;
      wait_source_empty();
      repeat (20) @(posedge clk);
      check_status();
      write_control(spine_mask);
      queue_spine_stream(45);
      wait_records(3000, $sformatf("spine beats after a reset %0d cycles behind a beat", k));
    end
    finish_run();
  endtask

  // Each reset alone and both together, at the minimum length, asserted in every cycle of a transfer
  task automatic run_resets();
    int transfer_cycles;
    bit [7:0] active;

    start_run("resets");
    active = 8'h03;
    small_rules(rules, 1'b0);
    load_rules(rules, active);
    write_control(active);
    apb_read_expect(REG_ID, ID_VALUE, "ID");
    transfer_cycles = apb_last_length + 1;
    $display("  a register transfer takes %0d pclk cycles", transfer_cycles);

    // An empty beat without TLAST queued before a core reset would reach a disabled engine after it,
    // a case that the interface leaves open (dropped and counted, or carrying nothing), so none is sent
    for (int c = 0; c < TAGGED_FLOWS; c++)
      for (int e = 0; e < 2; e++) traffic_tags.push_back(tag_of(e, c));
    payload_mode = PAYLOAD_AB;
    keep_mode = KEEP_MIXED;
    empty_beats = 1'b0;
    message_min = 1;
    message_max = 100;
    even_messages = 1'b0;
    traffic_on = 1'b1;

    // A core reset alone gets three more slots in the first cycle of the transfer, where the APB side can
    // see the reset just as it passes the access on
    for (int kind = 0; kind < 3; kind++) begin
      for (int slot = 0; slot < transfer_cycles + (kind == 0 ? 3 : 0); slot++) begin
        bit core;
        bit apb;
        bit write;
        bit transfer_done;
        bit first_late;
        bit [31:0] old_low;
        bit [31:0] new_low;
        bit [31:0] read_data;
        bit [31:0] first_data;
        bit [31:0] value;
        int result;
        int first_result;
        real offset;

        core = kind != 1;
        apb = kind != 0;
        write = slot % 2 == 0;
        transfer_done = 1'b0;
        first_late = 1'b0;
        old_low = shadow_wdata_lo;
        new_low = $urandom;
        offset = (slot + 0.05 + 0.9 * $urandom_range(0, 1000) / 1000.0) * PCLK_PERIOD_NS;
        if (slot >= transfer_cycles) offset = 0.3 * (slot - transfer_cycles + 1) * PCLK_PERIOD_NS;
        repeat ($urandom_range(60, 160)) @(posedge clk);

        // A transfer, the reset asserted in one of its cycles, and a transfer in the first cycle after
        fork
          begin
            apb_access(write, write ? REG_TABLE_WDATA_LO : REG_ID, new_low, read_data, result);
            transfer_done = 1'b1;
          end
          begin
            @(apb_setup);
            #(offset);
            avoid_edges();
            if (core) rst_n = 1'b0;
            if (apb) presetn = 1'b0;
            #(RESET_NS);
            avoid_edges();
            if (core) rst_n = 1'b1;
            if (apb) presetn = 1'b1;
            if (!transfer_done) begin
              first_late = 1'b1;
              wait (transfer_done);
            end
            apb_access(1'b0, REG_ID, 32'h0, first_data, first_result, !first_late);
          end
        join

        if (apb) begin
          if (result == APB_ERROR) fail("transfer refused instead of abandoned in APB reset");
        end else begin
          if (result == APB_ABANDONED) fail("transfer abandoned without an APB reset");
          if (result == APB_OK && !write && read_data !== ID_VALUE)
            fail($sformatf("ID read as the core reset asserted gave %08x", read_data));
          if (result == APB_ERROR && !write && read_data !== 32'h0)
            fail($sformatf("read refused in core reset gave %08x", read_data));
        end
        if (first_late) $display("  kind %0d slot %0d: transfer still open when the reset ended", kind, slot);
        if (first_result == APB_OK && first_data !== ID_VALUE)
          fail($sformatf("first ID read after reset gave %08x", first_data));
        if (first_result == APB_ERROR && (!core || first_data !== 32'h0))
          fail($sformatf("first ID read after %s refused, data %08x", core ? "core reset" : "APB reset",
                         first_data));
        if (first_result == APB_ABANDONED) fail("first transfer after reset abandoned");

        if (core) begin
          // Beats offered since the release were dropped at the disabled engines; start them again
          traffic_on = 1'b0;
          wait_source_empty();
          repeat (20) @(posedge clk);
          if (slot == 0) begin
            apb_read_expect(REG_CONTROL, 32'h0, "CONTROL after core reset");
            apb_read_expect(REG_STATUS, 32'h0000_00FF, "STATUS after core reset");
            apb_read_expect(steer_address(9), steer_reset_value(9), "STEER 9 after core reset");
            apb_read_expect(REG_TABLE_WDATA_LO, 32'h0, "TABLE_WDATA_LO after core reset");
            check_table_word(0, 1, 1);
          end
          write_control(active);
          traffic_on = 1'b1;
        end else begin
          // The core kept its registers; an abandoned write is done whole or not at all
          apb_read(REG_TABLE_WDATA_LO, value);
          if (write && result == APB_OK && value !== new_low)
            fail($sformatf("TABLE_WDATA_LO reads %08x after a completed write of %08x", value, new_low));
          if (value !== old_low && !(write && value === new_low))
            fail($sformatf("TABLE_WDATA_LO reads %08x after APB reset, expected %08x or %08x", value, old_low,
                           new_low));
          shadow_wdata_lo = value;
          apb_read_expect(REG_CONTROL, {24'h0, model.control}, "CONTROL after APB reset");
        end
      end

      // A transfer wholly inside a longer core reset is refused
      if (kind == 0) begin
        bit [31:0] read_data;
        int result;
        repeat (100) @(posedge clk);
        avoid_edges();
        rst_n = 1'b0;
        #(4.0 * PCLK_PERIOD_NS);
        apb_access(1'b0, REG_ID, 32'h0, read_data, result);
        if (result != APB_ERROR || read_data !== 32'h0) fail("ID read in core reset not refused");
        #(RESET_NS);
        avoid_edges();
        rst_n = 1'b1;
        traffic_on = 1'b0;
        wait_source_empty();
        repeat (20) @(posedge clk);
        write_control(active);
        traffic_on = 1'b1;
      end
    end
    finish_run();
  endtask

  //--------------------------------------------------------------------------------------------------
  // APB access length

  task automatic expect_access_length(string what, int expected);
    if (apb_access_cycles != expected)
      fail($sformatf("%s took %0d pclk, the specification gives %0d", what, apb_access_cycles, expected));
  endtask

  // Register and steering accesses at drifting phases to clk, the first access after each of eight APB
  // resets, and accesses refused in a core reset, each measured from the end of its setup cycle
  task automatic run_apb_timing();
    bit [31:0] value;
    int result;
    int lengths[4];

    start_run("APB access length");

    // Ordinary accesses
    for (int i = 0; i < 12; i++) begin
      case (i % 4)
        0: apb_read_expect(REG_ID, ID_VALUE, "ID");
        1: begin
          shadow_wdata_lo = $urandom;
          apb_write(REG_TABLE_WDATA_LO, shadow_wdata_lo);
        end
        2: apb_read_expect(REG_TABLE_WDATA_LO, shadow_wdata_lo, "TABLE_WDATA_LO");
        default: apb_read_expect(steer_address(i), model.steer[i], $sformatf("STEER %0d", i));
      endcase
      lengths[3] = apb_access_cycles;
      expect_access_length($sformatf("register access %0d", i), 7);
      repeat ($urandom_range(3, 40)) @(posedge clk);
    end

    // The first access after an APB reset. Odd trials start the setup phase as presetn rises, so that the
    // setup cycle is the one in which it rises; even trials start it at the first rising pclk edge after.
    for (int trial = 0; trial < 8; trial++) begin
      bit in_rise;
      string setup;
      in_rise = trial % 2 == 1;
      if (in_rise) setup = "the one in which presetn rises";
      else setup = "the first after presetn rises";
      repeat ($urandom_range(20, 200)) @(posedge clk);
      avoid_edges();
      presetn = 1'b0;
      #(RESET_NS);
      @(posedge pclk);
      #(PCLK_PERIOD_NS * (0.05 + 0.9 * $urandom_range(0, 1000) / 1000.0));
      avoid_edges();
      presetn = 1'b1;
      if (!in_rise) @(posedge pclk);
      apb_access(1'b0, REG_ID, 32'h0, value, result, in_rise);
      if (result != APB_OK || value !== ID_VALUE)
        fail($sformatf("first ID read after APB reset %0d: result %0d, data %08x", trial, result, value));
      lengths[in_rise] = apb_access_cycles;
      expect_access_length($sformatf("first access after APB reset %0d, setup cycle %s", trial, setup),
                           in_rise ? 9 : 8);
    end

    // Accesses refused while the core domain is in reset
    for (int trial = 0; trial < 2; trial++) begin
      repeat (50) @(posedge clk);
      avoid_edges();
      rst_n = 1'b0;
      #(4.0 * PCLK_PERIOD_NS);
      apb_access(1'b0, REG_ID, 32'h0, value, result);
      if (result != APB_ERROR || value !== 32'h0) fail("ID read in core reset not refused");
      lengths[2] = apb_access_cycles;
      expect_access_length("access refused in core reset", 3);
      #(RESET_NS);
      avoid_edges();
      rst_n = 1'b1;
      repeat (100) @(posedge clk);
    end
    $display("FIGURE apb_access_pclk %0d", lengths[3]);
    $display("FIGURE apb_first_access_pclk %0d", lengths[0]);
    $display("FIGURE apb_first_access_in_rise_pclk %0d", lengths[1]);
    $display("FIGURE apb_refused_access_pclk %0d", lengths[2]);
    finish_run();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Idle with records held

  // Records of one engine that the top can hold beyond the engine's match FIFO: its four-entry buffer in
  // the merger and the two-entry output skid
  localparam int TOP_RECORDS = 6;

  // Every engine takes twelve steps that report while m_axis holds the records, and is then disabled. It
  // has drained once its steps are done, but at least six records still wait in its match FIFO, so
  // STATUS must not show it idle until m_axis takes them.
  task automatic run_idle_records();
    bit [31:0] value;
    longint started;
    int polls;

    start_run("idle with records held");
    report_rules(rules, 1'b0);
    load_rules(rules, 8'hFF);
    write_control(8'hFF);
    ready_mode = READY_LOW;
    for (int e = 0; e < ENGINES; e++) begin
      send(tag_of(e, 1), "aaaaaaaaaaaaaaaa", 1'b0);
      send(tag_of(e, 1), "aaaaaaaa", 1'b1);
    end
    wait_source_empty();
    settle_steps(8'hFF);

    write_control(8'h00);
    started = cycle;
    polls = 0;
    while (cycle - started < 600) begin
      apb_read(REG_STATUS, value);
      polls++;
      for (int e = 0; e < ENGINES; e++)
        if (value[e] && model.outstanding_engine(e) > TOP_RECORDS)
          fail($sformatf("STATUS %08x shows engine %0d idle while %0d of its records are held", value, e,
                         model.outstanding_engine(e)));
    end
    $display("  STATUS read %0d times with the records held", polls);
    ready_mode = READY_ALWAYS;
    wait_records(2000, "records held at disabled engines");
    repeat (20) @(posedge clk);
    check_status();
    finish_run();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Turns of 64 steps

  // Endless messages on ten contexts of each given engine, every step reporting. A flow is sent a beat
  // only while at most 48 of its bytes are unconsumed, as its records show, so that no beat waits for
  // room and a stepping flow never runs dry.
  task automatic feed_streams(bit [7:0] engines, int contexts, int cycles);
    int sent[ENGINES][FLOWS];
    bit [7:0] tags[$];
    longint finish;
    int next;

    for (int e = 0; e < ENGINES; e++) begin
      if (!engines[e]) continue;
      for (int c = 0; c < contexts; c++) begin
        tags.push_back(tag_of(e, c));
        sent[e][c] = 0;
      end
    end
    next = 0;
    finish = cycle + cycles;
    while (cycle < finish) begin
      @(negedge clk);
      if (source_queue.size() > 1) continue;
      for (int tries = 0; tries < tags.size(); tries++) begin
        int e;
        int c;
        e = tags[next] % 8;
        c = tags[next] / 8;
        next = (next + 1) % tags.size();
        if (sent[e][c] - int'(flow_record_count[e][c]) > REGION_BYTES - 16) continue;
        send(tag_of(e, c), "aaaaaaaaaaaaaaaa", 1'b0);
        sent[e][c] += 16;
        break;
      end
    end
    foreach (tags[i]) send(tags[i], "", 1'b1);
  endtask

  // Two engines at a time, ten busy flows each, so that every slot holds a flow and two more wait. No
  // flow may step more than 64 times in a row, plus the two labels already in its queue. Then engines 0
  // and 4 again with two uncached hops a step, three turns each, where a flow must give way after 22
  // steps and its two queued labels. A step that finds a target in the cache takes a turn fewer, which
  // allows one step more.
  task automatic run_give_way();
    longint steps_before[ENGINES];
    longint hops_before[ENGINES];

    start_run("turns of 64 steps");
    report_rules(rules, 1'b0);
    load_rules(rules, 8'hFF);
    write_control(8'hFF);
    for (int e = 0; e < ENGINES; e++) begin
      turn_longest[e] = 0;
      for (int c = 0; c < FLOWS; c++) turn_length[e][c] = 0;
    end
    for (int first = 0; first < 4; first++) begin
      bit [7:0] engines;
      engines = 8'((1 << first) | (1 << (first + 4)));
      turn_watch = engines;
      feed_streams(engines, 10, 1300);
      wait_records(5000, $sformatf("streams of engines %s", engine_list(engines)));
      turn_watch = '0;
      for (int e = 0; e < ENGINES; e++) begin
        if (!engines[e]) continue;
        $display("  engine %0d: longest turn %0d steps", e, turn_longest[e]);
        if (turn_longest[e] < TURN_STEPS) fail($sformatf("engine %0d: no flow stepped %0d times in a row", e,
                                                          TURN_STEPS));
      end
    end

    // Two uncached hops a step
    write_control(8'h00);
    give_way_hop_rules(rules);
    load_rules(rules, 8'h11);
    write_control(8'hFF);
    turn_limit = HOP_TURN_STEPS + 1;
    for (int e = 0; e < ENGINES; e++) begin
      turn_longest[e] = 0;
      for (int c = 0; c < FLOWS; c++) turn_length[e][c] = 0;
      steps_before[e] = model.counter[e][COUNTER_STEPS];
      hops_before[e] = model.counter[e][COUNTER_HOPS];
    end
    // Only while the streams are fed: once they end, the last flows with bytes rightly step on alone
    turn_watch = 8'h11;
    feed_streams(8'h11, 10, 2500);
    turn_watch = '0;
    turn_limit = TURN_STEPS;
    wait_records(5000, "streams of engines 0 and 4 with two hops a step");
    for (int e = 0; e < ENGINES; e += 4) begin
      $display("  engine %0d, two hops a step: longest turn %0d steps, %0.2f hops a step", e, turn_longest[e],
               real'(model.counter[e][COUNTER_HOPS] - hops_before[e])
               / real'(model.counter[e][COUNTER_STEPS] - steps_before[e]));
      if (turn_longest[e] < HOP_TURN_STEPS)
        fail($sformatf("engine %0d: no flow stepped %0d times in a row with two hops a step", e, HOP_TURN_STEPS));
    end
    finish_run();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Group change behind buffered bytes

  // Eight flows of one engine take every slot and stall on the held match path. The steering entry of a
  // ninth, idle tag is written from group 0 to group 2; a message of the tag is accepted at the start of
  // the write, and another after its pready. Both wait in the region, so the change meets the first
  // message's bytes not yet labeled, and the second message must still take group 2. Trial t takes
  // context t of engine t mod 8.
  task automatic run_group_queued();
    int straddled;

    start_run("group change behind buffered bytes");
    report_rules(rules, 1'b1);
    load_rules(rules, 8'hFF);
    write_control(8'hFF);
    straddled = 0;
    for (int trial = 0; trial < FLOWS; trial++) begin
      int e;
      int c;
      int tag;
      string groups;

      e = trial % ENGINES;
      c = trial;
      tag = tag_of(e, c);
      ready_mode = READY_LOW;
      for (int k = 1; k <= 8; k++)
        for (int i = 0; i < 3; i++) send(tag_of(e, (c + k) % FLOWS), "aaaaaaaaaaaaaaaa", i == 2);
      wait_source_empty();
      repeat (100) @(posedge clk);

      race_start(tag);
      fork
        race_write({1'b1, 12'h0, 3'(e), 2'b00, 6'(c), 6'h0, 2'd2});
        begin
          @(apb_setup);
          send(tag, "aaaaaaaaaa", 1'b1);
        end
      join
      send(tag, "aaaaaa", 1'b1);
      wait_source_empty();
      repeat (30) @(posedge clk);
      ready_mode = READY_ALWAYS;
      race_settle(5000, groups);
      wait_records(3000, $sformatf("trial %0d", trial));
      $display("  trial %0d: engine %0d context %0d, messages took groups%s", trial, e, c, groups);
      if (groups == " 0 2") straddled++;
      else if (groups != " 2 2") fail($sformatf("trial %0d: messages took groups%s", trial, groups));
    end
    $display("  %0d of %0d group changes met bytes of the old group in the region", straddled, FLOWS);
    if (straddled == 0) fail("no group change met bytes of the old group in the region");
    finish_run();
  endtask

  //--------------------------------------------------------------------------------------------------
  // End marks beside later bytes

  // All eight engines, half of the contexts at a time. The other half take every slot and stall on the
  // held match path, so the bytes of the tested flows stay in the byte buffer. Each tested flow gets a
  // one-byte message at byte 0 of a region word, seven of eight bytes that each end at byte 0 of the next
  // word, and one of seven bytes. That fills the region, and every word's byte 0 carries an end mark
  // while the next message's bytes are written beside it.
  task automatic run_end_marks();
    string aligned;

    start_run("end marks beside later bytes");
    report_rules(rules, 1'b0);
    load_rules(rules, 8'hFF);
    write_control(8'hFF);
    aligned = "aaaaaaaa";
    for (int half = 0; half < 2; half++) begin
      bit [7:0] tested[$];
      bit [7:0] stalled[$];

      for (int t = 0; t < ENGINES * FLOWS; t++) begin
        if ((t / 8 < FLOWS / 2) == (half == 0)) tested.push_back(8'(t));
        else stalled.push_back(8'(t));
      end

      // Write pointers to the start of a region word
      foreach (tested[i]) begin
        int offset;
        offset = flow_bytes[tested[i] % 8][tested[i] / 8] % 8;
        if (offset != 0) send(tested[i], aligned.substr(0, 7 - offset), 1'b1);
      end
      wait_records(3000, "messages to align the write pointers");

      ready_mode = READY_LOW;
      foreach (stalled[i])
        for (int k = 0; k < 3; k++) send(stalled[i], "aaaaaaaaaaaaaaaa", k == 2);
      wait_source_empty();
      repeat (100) @(posedge clk);
      foreach (tested[i]) begin
        send(tested[i], "a", 1'b1);
        for (int k = 0; k < 7; k++) send(tested[i], "aaaaaaaa", 1'b1);
        send(tested[i], "aaaaaaa", 1'b1);
      end
      wait_source_empty();
      repeat (50) @(posedge clk);
      ready_mode = READY_ALWAYS;
      wait_records(10000, $sformatf("messages at every region word, contexts %0d to %0d", half * FLOWS / 2,
                                    half * FLOWS / 2 + FLOWS / 2 - 1));
    end
    finish_run();
  endtask

  //--------------------------------------------------------------------------------------------------
  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    // The workload loads 64 map words into each engine
    if (test_name == "workload") watchdog_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    if ($value$plusargs("order=%s", order_name)) order_random = order_name != "turns";
    void'($urandom(seed));
    model = new();
    for (int e = 0; e < ENGINES; e++) begin
      engine_first_cycle[e] = -1;
      engine_last_record_cycle[e] = -1;
    end
    reset_generator();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(PCLK_PERIOD_NS * $urandom_range(0, 999) / 1000.0);
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
      end
      traffic_loop();
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    join_none

    power_on_reset();
    case (test_name)
      "workload": run_throughput(TAGGED_FLOWS, 1'b1);
      "seven_flows": run_throughput(7, 1'b0);
      "crowded": run_crowded();
      "hop_runs": run_hop_runs();
      "fairness": run_fairness();
      "messages": run_messages();
      "reload": run_reload();
      "stalls": run_stalls();
      "random": run_random();
      "resets": run_resets();
      "spine": run_spine();
      "any_order": run_any_order();
      "hop_order": run_hop_order();
      "hop_draw": run_hop_draw();
      "block_order": run_block_order();
      "start_hops": run_start_hops();
      "group_race": run_group_race();
      "group_race_random": run_group_race_random();
      "test_clock": run_test_clock();
      "apb_timing": run_apb_timing();
      "idle_records": run_idle_records();
      "give_way": run_give_way();
      "group_queued": run_group_queued();
      "end_marks": run_end_marks();
      default: fail($sformatf("no run named %s", test_name));
    endcase

`ifdef REX_BENCH_PROBES
    probe_report();
`endif
    $display("%0d records checked, %0d lost to core resets, %0d beats taken, %0d cycles", model.records_checked,
             model.records_lost, accepted_beats, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", failures);
      $error("%0d errors", failures);
    end
    $finish;
  end

endmodule
