`ifdef REX_BENCH_PROBES
// Use of engine 0's read ports over a measured window. Every cycle of each port is the compare cycle of one
// pair, and it is counted by what the pair did then: a step read, a hop read, the retry of a read that lost
// a collision, or nothing, with the reason taken from the state of the slot that the phase steps.
module rex_port_probe
  import rex_pkg::*;
(
  input  logic                          clk,
  input  logic                          armed,
  input  logic                          run,
  input  logic                          room,
  input  logic [1:0][1:0][1:0]          phase_slot,
  input  logic [1:0]                    compare_retry,
  input  logic [1:0]                    compare_aux,
  input  logic [1:0]                    issue,
  input  logic [1:0]                    use_start,
  input  logic [1:0]                    hop_bank,
  input  logic [1:0]                    second_hop,
  input  logic [7:0]                    slot_valid,
  input  logic [7:0]                    slot_loading,
  input  logic [7:0]                    slot_leaving,
  input  logic [7:0]                    slot_drained,
  input  logic [7:0]                    slot_label_ready,
  input  logic [7:0]                    slot_fetching,
  input  logic [7:0][COUNT_WIDTH-1:0]   slot_unfetched,
  input  logic [7:0][1:0]               reserved,
  input  logic [7:0][1:0]               queued,
  input  logic [7:0]                    label_take,
  input  logic [7:0]                    label_push,
  input  logic [7:0]                    label_eligible,
  input  logic                          any_ready,
  input  logic [2:0]                    writer_held,
  input  logic                          writer_write
);

  typedef enum int {
    STEP_READ, STEP_START, HOP_READ, RETRY, TABLE,
    STOPPED, FIFO_FULL, PAIR_EMPTY, SWITCHING, LOADING, GIVE_WAY, OUT_OF_STEPS,
    LABEL_IN_FLIGHT, LABEL_UNIT, FETCH, OTHER, KINDS
  } kind_t;

  string names[KINDS] = '{
    "step read", "step from the cached start word", "hop read", "retry of a lost read", "table access",
    "idle: engine not running", "idle: match FIFO full", "idle: no flow for the phase", "idle: active slot unloaded",
    "idle: active slot loading", "idle: active slot giving way", "idle: no complete step left",
    "idle: label in the class maps", "idle: label unit serving others", "idle: bytes not yet staged",
    "idle: other"
  };

  longint cycles;
  longint count[2][KINDS];
  longint partner_label[KINDS];
  longint pushed_now;
  longint labels;
  longint label_idle;
  longint empty_with_standby;
  longint empty_waiting;
  longint empty_episodes;
  longint writer_stuck;
  int empty_before[2];

  function automatic void clear();
    foreach (count[p, k]) count[p][k] = 0;
    foreach (partner_label[k]) partner_label[k] = 0;
    cycles = 0;
    pushed_now = 0;
    labels = 0;
    label_idle = 0;
    empty_with_standby = 0;
    empty_waiting = 0;
    empty_episodes = 0;
    writer_stuck = 0;
    empty_before = '{0, 0};
  endfunction

  initial clear();

  // Loaded slots of a port that neither phase steps
  function automatic bit is_standby(int s);
    int p;
    p = s / 4;
    return slot_valid[s] && !slot_loading[s] && (s % 4 != phase_slot[p][0]) && (s % 4 != phase_slot[p][1]);
  endfunction

  function automatic bit standby_loaded(int p);
    for (int i = 0; i < 4; i++) if (is_standby(4 * p + i)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit standby_labeled(int p);
    for (int i = 0; i < 4; i++)
      if (is_standby(4 * p + i) && !slot_leaving[4 * p + i] && queued[4 * p + i] != 2'd0) return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (armed) begin
      int standby_ports;
      cycles++;

      // Label unit, writer and empty pairs
      if (|label_take) labels++;
      else if (label_eligible != 8'd0) label_idle++;
      if (writer_held == 3'(INPUT_CREDITS) && !writer_write) writer_stuck++;
      standby_ports = 0;
      // The two entries of a port are the phases in their compare and read cycles, which swap every cycle
      for (int p = 0; p < 2; p++) begin
        int empty;
        empty = 0;
        for (int k = 0; k < 2; k++) empty += int'(!slot_valid[4 * p + phase_slot[p][k]] && !standby_loaded(p));
        if (empty > empty_before[p]) empty_episodes += empty - empty_before[p];
        empty_before[p] = empty;
      end
      for (int p = 0; p < 2; p++) begin
        if (standby_loaded(p)) standby_ports++;
      end

      // Each port's pair in its compare cycle
      for (int p = 0; p < 2; p++) begin
        int s;
        kind_t kind;
        s = 4 * p + phase_slot[p][0];
        if (compare_aux[p]) kind = TABLE;
        else if (compare_retry[p]) kind = RETRY;
        else if (issue[p]) kind = use_start[p] ? STEP_START : STEP_READ;
        else if (hop_bank[p] || second_hop[p]) kind = HOP_READ;
        else if (!run) kind = STOPPED;
        else if (!room) kind = FIFO_FULL;
        else if (!slot_valid[s] && !standby_loaded(p)) kind = PAIR_EMPTY;
        else if (!slot_valid[s]) kind = SWITCHING;
        else if (slot_loading[s]) kind = LOADING;
        else if (slot_leaving[s]) kind = GIVE_WAY;
        else if (slot_drained[s]) kind = OUT_OF_STEPS;
        else if (queued[s] == 2'd0 && reserved[s] != 2'd0) kind = LABEL_IN_FLIGHT;
        else if (reserved[s] == 2'd0 && slot_label_ready[s]) kind = LABEL_UNIT;
        else if (reserved[s] == 2'd0 && (slot_fetching[s] || slot_unfetched[s] != '0)) kind = FETCH;
        else kind = OTHER;
        count[p][kind]++;
        if (standby_labeled(p)) partner_label[kind]++;
        if (kind == LABEL_IN_FLIGHT && label_push[s]) pushed_now++;
        if (kind == PAIR_EMPTY) begin
          if (standby_ports > 0) empty_with_standby++;
          if (any_ready) empty_waiting++;
        end
      end
    end
  end

  function automatic void report(string what);
    longint total;
    $display("  port probe, %s: %0d cycles, labels taken in %0d of them, none taken while a slot held a complete step in %0d",
             what, cycles, labels, label_idle);
    $display("  port probe: %-34s %8s %8s %8s  %s", "compare cycle", "port 0", "port 1", "share", "with a standby label queued");
    for (int k = 0; k < KINDS; k++) begin
      total = count[0][k] + count[1][k];
      if (total == 0) continue;
      $display("  port probe: %-34s %8d %8d %7.1f%%  %0d", names[k], count[0][k], count[1][k],
               100.0 * real'(total) / real'(2 * cycles), partner_label[k]);
    end
    $display("  port probe: label in the class maps and pushed in that cycle: %0d", pushed_now);
    $display("  port probe: phase without a flow: %0d episodes, %0d compare cycles while a port held a standby flow, %0d while a flow waited",
             empty_episodes, empty_with_standby, empty_waiting);
    $display("  port probe: writer queue full and not writing in %0d cycles", writer_stuck);
  endfunction

endmodule
`endif
