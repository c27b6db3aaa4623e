// Reference model of the cluster: tables, steering, flows, records and counters
package rex_model_pkg;

  import rex_pkg::*;

  // Counter numbers of each engine
  localparam int COUNTER_BEATS = 0;
  localparam int COUNTER_DROPS = 1;
  localparam int COUNTER_BYTES = 2;
  localparam int COUNTER_STEPS = 3;
  localparam int COUNTER_HOPS = 4;
  localparam int COUNTER_MATCHES = 5;
  localparam int COUNTER_ERRORS = 6;
  localparam int COUNTER_MESSAGES = 7;
  localparam int COUNTERS = 8;

  localparam int TABLES = 11;
  localparam int STEER_MAPPED = 31;

  typedef struct {
    bit         in_message;
    bit [10:0]  state;
    bit [23:0]  count;
    bit         pending;
    bit [7:0]   pending_byte;
    bit [1:0]   group;
  } flow_t;

  // Result of one step, for directed checks
  typedef struct {
    bit [10:0] next_state;
    bit        taken;
    bit [1:0]  mask;
    int        hops;
    bit        error;
  } step_t;

  function automatic bit [31:0] steer_reset_value(int tag);
    bit [31:0] value;
    value = '0;
    if ((tag >> 3) < FLOWS) begin
      value[STEER_MAPPED] = 1'b1;
      value[18:16] = tag[2:0];
      value[13:8] = 6'(tag >> 3);
    end
    return value;
  endfunction

  function automatic bit [63:0] bank_word(bit [11:0] label_a, bit [10:0] next_a, bit [1:0] mask_a,
                                          bit [11:0] label_b, bit [10:0] next_b, bit [1:0] mask_b,
                                          bit has_default, bit [10:0] default_state);
    bit [63:0] word;
    word = '0;
    word[WORD_LABEL_A +: 12] = label_a;
    word[WORD_NEXT_A +: 11] = next_a;
    word[WORD_MASK_A +: 2] = mask_a;
    word[WORD_LABEL_B +: 12] = label_b;
    word[WORD_NEXT_B +: 11] = next_b;
    word[WORD_MASK_B +: 2] = mask_b;
    word[WORD_DEFAULT +: 11] = default_state;
    word[WORD_HAS_DEFAULT] = has_default;
    return word;
  endfunction

  class rex_model;

    // Tables; bank and map words survive every reset, START does not
    bit [63:0] bank [ENGINES][8][256];
    bit        bank_known [ENGINES][8][256];
    bit [31:0] map [ENGINES][2][256];
    bit        map_known [ENGINES][2][256];
    bit [10:0] start [ENGINES][GROUPS];

    // Registers
    bit [31:0] steer [256];
    bit [7:0]  control;
    bit [31:0] counter [ENGINES][COUNTERS];
    bit [31:0] unmapped_drops;

    flow_t flow [ENGINES][FLOWS];

    // Records not yet seen at the port, per flow in step order. Verilator 5.046 loses the entries of a
    // queue in an array dimension that is not a power of two (48 flows), so that dimension is rounded up.
    bit [63:0] expected [ENGINES][1 << CONTEXT_WIDTH][$];
    longint    records_checked;
    longint    records_lost;

    // Reads of table words that were never loaded; a bench fault
    int        unknown_reads;
    string     last_problem;

    function new();
      for (int e = 0; e < ENGINES; e++) begin
        for (int b = 0; b < 8; b++) begin
          for (int i = 0; i < 256; i++) begin
            bank[e][b][i] = '0;
            bank_known[e][b][i] = 1'b0;
          end
        end
        for (int m = 0; m < 2; m++) begin
          for (int i = 0; i < 256; i++) begin
            map[e][m][i] = '0;
            map_known[e][m][i] = 1'b0;
          end
        end
      end
      unknown_reads = 0;
      records_checked = 0;
      records_lost = 0;
      last_problem = "";
      core_reset();
    endfunction

    // Core reset: registers, flows and records in flight are gone, tables stay
    function void core_reset();
      for (int e = 0; e < ENGINES; e++) begin
        for (int g = 0; g < GROUPS; g++) start[e][g] = '0;
        for (int k = 0; k < COUNTERS; k++) counter[e][k] = '0;
        for (int c = 0; c < FLOWS; c++) begin
          records_lost += expected[e][c].size();
          expected[e][c].delete();
        end
        reset_flows(e);
      end
      for (int t = 0; t < 256; t++) steer[t] = steer_reset_value(t);
      control = '0;
      unmapped_drops = '0;
    endfunction

    function void reset_flows(int e);
      for (int c = 0; c < FLOWS; c++) begin
        flow[e][c].in_message = 1'b0;
        flow[e][c].state = '0;
        flow[e][c].count = '0;
        flow[e][c].pending = 1'b0;
        flow[e][c].pending_byte = '0;
        flow[e][c].group = '0;
      end
    endfunction

    // Table writes and the readback they give
    function void write_table(int e, int table_number, int index, bit [63:0] data);
      if (table_number < 8) begin
        bank[e][table_number][index] = data;
        bank_known[e][table_number][index] = 1'b1;
      end else if (table_number == TABLE_MAP_FIRST || table_number == TABLE_MAP_SECOND) begin
        map[e][table_number - TABLE_MAP_FIRST][index] = data[31:0];
        map_known[e][table_number - TABLE_MAP_FIRST][index] = 1'b1;
      end else if (table_number == TABLE_START && index < GROUPS) begin
        start[e][index] = data[10:0];
      end
    endfunction

    function bit table_known(int e, int table_number, int index);
      if (table_number < 8) return bank_known[e][table_number][index];
      if (table_number == TABLE_MAP_FIRST || table_number == TABLE_MAP_SECOND)
        return map_known[e][table_number - TABLE_MAP_FIRST][index];
      return table_number == TABLE_START && index < GROUPS;
    endfunction

    function bit [63:0] read_table(int e, int table_number, int index);
      if (table_number < 8) return bank[e][table_number][index];
      if (table_number == TABLE_MAP_FIRST || table_number == TABLE_MAP_SECOND)
        return {32'h0, map[e][table_number - TABLE_MAP_FIRST][index]};
      if (table_number == TABLE_START && index < GROUPS) return {53'h0, start[e][index]};
      return '0;
    endfunction

    // Enabling or disabling an engine starts every flow afresh; bytes that form no step are dropped
    function void write_control(bit [7:0] value);
      for (int e = 0; e < ENGINES; e++) begin
        if (value[e] != control[e]) reset_flows(e);
      end
      control = value;
    endfunction

    function void write_steer(int tag, bit [31:0] value);
      steer[tag] = value & 32'h8007_3F03;
    endfunction

    function void clear_counter(int e, int k);
      counter[e][k] = '0;
    endfunction

    // One step of the DFA from state, without side effects
    function step_t step(int e, bit [1:0] group, bit [10:0] state, bit [7:0] first, bit [7:0] second,
                         bit pad);
      step_t result;
      bit [5:0] class_first;
      bit [5:0] class_second;
      bit [11:0] label;
      bit [10:0] current;
      bit [63:0] word;

      if (!map_known[e][0][first] || (!pad && !map_known[e][1][second])) begin
        unknown_reads++;
        last_problem = $sformatf("engine %0d: class map of byte %02x not loaded", e, pad ? first : second);
      end
      class_first = map[e][0][first][8*group +: 6];
      class_second = pad ? PAD_CLASS : map[e][1][second][8*group +: 6];
      label = {class_first, class_second};

      result.taken = 1'b0;
      result.mask = '0;
      result.hops = 0;
      result.error = 1'b0;
      result.next_state = start[e][group];
      current = state;
      forever begin
        if (!bank_known[e][current[2:0]][current[10:3]]) begin
          unknown_reads++;
          last_problem = $sformatf("engine %0d: word of state %0d not loaded", e, current);
        end
        word = bank[e][current[2:0]][current[10:3]];
        if (word[WORD_LABEL_A +: 12] == label) begin
          result.taken = 1'b1;
          result.next_state = word[WORD_NEXT_A +: 11];
          result.mask = word[WORD_MASK_A +: 2];
          break;
        end
        if (word[WORD_LABEL_B +: 12] == label) begin
          result.taken = 1'b1;
          result.next_state = word[WORD_NEXT_B +: 11];
          result.mask = word[WORD_MASK_B +: 2];
          break;
        end
        if (word[WORD_HAS_DEFAULT] && result.hops < 2) begin
          result.hops++;
          current = word[WORD_DEFAULT +: 11];
          continue;
        end
        result.error = word[WORD_HAS_DEFAULT];
        break;
      end
      return result;
    endfunction

    // Take one step of a flow and record its effects
    function void flow_step(int e, int c, bit [7:0] first, bit [7:0] second, bit pad);
      step_t result;
      bit [10:0] state;
      bit [63:0] record;
      bit [1:0] group;

      group = flow[e][c].group;
      state = flow[e][c].in_message ? flow[e][c].state : start[e][group];
      result = step(e, group, state, first, second, pad);
      flow[e][c].in_message = 1'b1;
      flow[e][c].state = result.next_state;
      flow[e][c].count += pad ? 24'd1 : 24'd2;

      counter[e][COUNTER_STEPS]++;
      counter[e][COUNTER_BYTES] += pad ? 1 : 2;
      counter[e][COUNTER_HOPS] += result.hops;
      if (result.error) counter[e][COUNTER_ERRORS]++;
      if (result.taken && result.mask != 0) begin
        counter[e][COUNTER_MATCHES]++;
        record = '0;
        record[63:61] = e[2:0];
        record[RECORD_CONTEXT +: 6] = 6'(c);
        record[RECORD_GROUP +: 2] = group;
        record[RECORD_STATE +: 11] = result.next_state;
        record[RECORD_MASK +: 2] = result.mask;
        record[RECORD_FIRST_BYTE +: 8] = first;
        record[RECORD_SECOND_BYTE +: 8] = pad ? 8'h00 : second;
        record[RECORD_COUNT +: 24] = flow[e][c].count;
        expected[e][c].push_back(record);
      end
    endfunction

    function void end_message(int e, int c);
      if (flow[e][c].pending) begin
        flow_step(e, c, flow[e][c].pending_byte, 8'h00, 1'b1);
        flow[e][c].pending = 1'b0;
      end
      flow[e][c].in_message = 1'b0;
      flow[e][c].count = '0;
    endfunction

    // A beat accepted at the ingress: its valid bytes in lane order
    function void beat(int tag, bit [127:0] data, bit [15:0] keep, bit last);
      bit [31:0] entry;
      int e;
      int c;

      entry = steer[tag];
      e = entry[18:16];
      c = entry[13:8];
      if (!entry[STEER_MAPPED] || c >= FLOWS) begin
        unmapped_drops++;
        return;
      end
      if (!control[e]) begin
        counter[e][COUNTER_DROPS]++;
        return;
      end
      if (keep == 0 && !last) return;

      counter[e][COUNTER_BEATS]++;
      if (last) counter[e][COUNTER_MESSAGES]++;
      if (!flow[e][c].in_message && !flow[e][c].pending) flow[e][c].group = entry[1:0];
      for (int lane = 0; lane < 16; lane++) begin
        if (!keep[lane]) continue;
        if (flow[e][c].pending) begin
          flow_step(e, c, flow[e][c].pending_byte, data[8*lane +: 8], 1'b0);
          flow[e][c].pending = 1'b0;
        end else begin
          flow[e][c].pending = 1'b1;
          flow[e][c].pending_byte = data[8*lane +: 8];
        end
      end
      if (last) end_message(e, c);
    endfunction

    // A record seen at m_axis; returns an empty string when it is the flow's next one
    function string take_record(bit [63:0] record);
      int e;
      int c;
      bit [63:0] want;

      e = record[63:61];
      c = record[RECORD_CONTEXT +: 6];
      if (c >= FLOWS) return $sformatf("record %016x names context %0d", record, c);
      if (expected[e][c].size() == 0) return $sformatf("record %016x not expected (engine %0d context %0d)",
                                                         record, e, c);
      want = expected[e][c].pop_front();
      records_checked++;
      if (want != record) return $sformatf("record %016x, expected %016x (engine %0d context %0d)", record,
                                           want, e, c);
      return "";
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int e = 0; e < ENGINES; e++)
        for (int c = 0; c < FLOWS; c++) total += expected[e][c].size();
      return total;
    endfunction

    function int outstanding_engine(int e);
      int total;
      total = 0;
      for (int c = 0; c < FLOWS; c++) total += expected[e][c].size();
      return total;
    endfunction

    function int outstanding_flow(int e, int c);
      return expected[e][c].size();
    endfunction

    // Bytes of a flow that wait for a second byte or a message end
    function bit holds_byte(int e, int c);
      return flow[e][c].pending;
    endfunction

  endclass

endpackage
