// Relay register for one north-row engine's match records and events on their way to the west strip
module rex_match_relay
  import rex_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // From the engine
  input  logic                    match_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RECORD_WIDTH-1:0] match_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]              evt_bytes,
  input  logic [1:0]              evt_steps,
  input  logic [2:0]              evt_hops,
  input  logic [1:0]              evt_matches,
  input  logic [1:0]              evt_errors,

  // To the merger and the counters
  output logic                    record_valid,
  output logic [RECORD_WIDTH-1:0] record_data,
  output logic [2:0]              event_bytes,
  output logic [1:0]              event_steps,
  output logic [2:0]              event_hops,
  output logic [1:0]              event_matches,
  output logic [1:0]              event_errors
);

  logic reset_n;

  // Local copy of the timed reset. It is kept apart from the equal registers of the other units, so
  // that each unit's reset tree starts at its own register.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Valid and event counts
  // The relay needs no flow control. The engine sends a record only against a credit, which already
  // holds the record's place in the merger's buffer.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
      event_bytes <= '0;
      event_steps <= '0;
      event_hops <= '0;
      event_matches <= '0;
      event_errors <= '0;
    end else begin
      record_valid <= match_valid;
      event_bytes <= evt_bytes;
      event_steps <= evt_steps;
      event_hops <= evt_hops;
      event_matches <= evt_matches;
      event_errors <= evt_errors;
    end
  end

  // Record
  // Context bits at and above CONTEXT_WIDTH are always 0 and have no timing arc in the engine's view,
  // so they are not stored. The register is not clock-gated, because a gate enabled from the engine's
  // valid would bring back a long path into a gate enable. The engine holds its data between records.
  localparam int STORED_WIDTH = RECORD_CONTEXT + CONTEXT_WIDTH;

  logic [STORED_WIDTH-1:0] stored;

  always_ff @(posedge clk) begin
    stored <= match_data[STORED_WIDTH-1:0];
  end

  assign record_data = RECORD_WIDTH'(stored);

endmodule
