`ifdef REX_BENCH_PROBES
// Step interval of the flows that step in one engine, from its read ports' issue events
module rex_step_monitor
  import rex_pkg::*;
(
  input  logic                          clk,
  input  logic                          armed,
  input  int                            engine,
  input  logic                          run,
  input  logic                          room,
  input  logic [1:0]                    issue,
  input  logic [1:0][1:0]               issue_slot,
  input  logic [1:0]                    read_busy,
  input  logic [1:0][1:0]               read_slot,
  input  logic [1:0][1:0]               next_slot,
  input  logic [1:0]                    lost,
  input  logic [7:0]                    slot_valid,
  input  logic [7:0]                    slot_loading,
  input  logic [7:0]                    slot_leaving,
  input  logic [7:0][CONTEXT_WIDTH-1:0] slot_flow,
  input  logic [7:0]                    label_ready,
  input  logic [7:0][1:0]               reserved
);

  // A step issues in the compare cycle in which its port takes the slot's queued label. The next step
  // of the same flow must issue at most seven cycles later when all of these hold:
  //  - at the first issue the flow already held its next step in the slot, as a second label taken
  //    from its staged bytes or as a complete step staged (two bytes, or one with its end mark);
  //  - until the next issue the flow stays loaded in that slot and does not start to leave it (a slot
  //    that has issued 64 steps gives way to a waiting flow);
  //  - the engine keeps running and its match FIFO keeps room, since a full FIFO stalls every step;
  //  - no bank read of the first step loses to the other read port. That is bank contention: the loser
  //    issues the same read again in its next turn, two cycles later.
  // A step of three turns (two hops, neither cached) ends six cycles after its issue, and the next one
  // can issue in that same compare cycle.
  localparam int LIMIT = 7;

  longint now = 0;
  longint last_issue[8];
  bit [7:0] tracking = '0;
  bit [7:0] entitled = '0;
  bit [7:0] contended_step = '0;
  bit [7:0] held_step = '0;
  bit [7:0] shared_step = '0;
  logic [7:0][CONTEXT_WIDTH-1:0] flow_of;

  int     worst = 0;
  int     worst_contended = 0;
  longint checked = 0;
  longint shared = 0;
  longint contended = 0;
  longint held = 0;
  int     violations = 0;

  // The same over a part of a run, cleared by the bench
  int     part_worst = 0;
  longint part_checked = 0;

  always @(negedge clk) begin
    now++;
    if (!armed) begin
      tracking = '0;
    end else begin
      // Reads that lost in their read cycle
      for (int p = 0; p < 2; p++) begin
        if (read_busy[p] && lost[p]) contended_step[4 * p + read_slot[p]] = 1'b1;
      end

      // Flows that left their slot, and stalls
      for (int s = 0; s < 8; s++) begin
        if (!tracking[s]) continue;
        if (!slot_valid[s] || slot_loading[s] || slot_leaving[s] || slot_flow[s] != flow_of[s]) tracking[s] = 1'b0;
        if (!run || !room) held_step[s] = 1'b1;
      end

      // Issues
      for (int p = 0; p < 2; p++) begin
        int s;
        int other;
        longint gap;
        if (!issue[p]) continue;
        s = 4 * p + issue_slot[p];
        other = 4 * p + next_slot[p];
        if (tracking[s] && entitled[s]) begin
          gap = now - last_issue[s];
          if (held_step[s]) begin
            held++;
          end else if (contended_step[s]) begin
            contended++;
            if (gap > worst_contended) worst_contended = int'(gap);
          end else begin
            checked++;
            part_checked++;
            if (shared_step[s]) shared++;
            if (gap > worst) worst = int'(gap);
            if (gap > part_worst) part_worst = int'(gap);
            if (gap > LIMIT) begin
              violations++;
              if (violations <= 10)
                $display("ERROR at %0.3f ns: engine %0d context %0d, slot %0d: %0d cycles between steps, no contention",
                         $realtime, engine, slot_flow[s], s, gap);
            end
          end
        end
        tracking[s] = 1'b1;
        last_issue[s] = now;
        entitled[s] = reserved[s] >= 2'd2 || label_ready[s];
        contended_step[s] = 1'b0;
        held_step[s] = 1'b0;
        shared_step[s] = slot_valid[other] && !slot_loading[other];
        flow_of[s] = slot_flow[s];
      end

      // A step that never comes
      for (int s = 0; s < 8; s++) begin
        if (tracking[s] && entitled[s] && !contended_step[s] && !held_step[s] && now - last_issue[s] > LIMIT) begin
          violations++;
          if (violations <= 10)
            $display("ERROR at %0.3f ns: engine %0d context %0d, slot %0d: no step for %0d cycles, no contention",
                     $realtime, engine, slot_flow[s], s, now - last_issue[s]);
          tracking[s] = 1'b0;
        end
      end
    end
  end

endmodule
`endif
