// Match merger. Each engine sends records into its own four-entry buffer against credits, and a
// round-robin arbiter moves one record a cycle into the output skid register, adding the engine
// number. Every record taken from a buffer returns its credit; the first four credits of each
// engine are granted a fixed time after reset, once the engines have left reset.
module rex_merger
  import rex_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 rst_n_hold,
  input  logic                                 test_enable,
  input  logic [ENGINES-1:0]                   record_valid,
  input  logic [ENGINES-1:0][RECORD_WIDTH-1:0] record_data,
  output logic [ENGINES-1:0]                   record_credit,
  output logic                                 m_axis_tvalid,
  input  logic                                 m_axis_tready,
  output logic [63:0]                          m_axis_tdata
);

  logic reset_n;

  // Local copy of the timed reset. It is kept apart from the equal registers of the other units, so
  // that each unit's reset tree starts at its own register.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Engine buffers
  logic [ENGINES-1:0]                   filled;
  logic [ENGINES-1:0][RECORD_WIDTH-1:0] head;
  logic [ENGINES-1:0]                   grant;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_buffer
    rex_record_buffer u_buffer (
      .clk         (clk),
      .rst_n       (reset_n),
      .test_enable (test_enable),
      .write       (record_valid[engine]),
      .write_data  (record_data[engine]),
      .read        (grant[engine]),
      .filled      (filled[engine]),
      .head        (head[engine])
    );
  end

  // Round robin, starting above the last grant
  logic               output_ready;
  logic [ENGINES-1:0] priority_mask;
  logic [ENGINES-1:0] masked;
  logic [ENGINES-1:0] candidates;
  logic [ENGINES-1:0] lowest;

  assign masked = filled & priority_mask;
  assign candidates = (masked != '0) ? masked : filled;
  assign lowest = candidates & (~candidates + ENGINES'(1));
  assign grant = output_ready ? lowest : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_mask <= '0;
    end else if (grant != '0) begin
      priority_mask <= ~((grant << 1) - ENGINES'(1));
    end
  end

  // Selected record
  // Only the context bits in use go on to the output register. Its data follows the selected record
  // while an entry is free, and synthesis would keep flops for the constant bits.
  localparam int STORED_WIDTH = RECORD_CONTEXT + CONTEXT_WIDTH;

  logic [STORED_WIDTH-1:0] selected_data;
  logic [2:0]              selected_engine;
  logic                    selected_valid;

  always_comb begin
    selected_data = '0;
    selected_engine = 3'd0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (grant[engine]) begin
        selected_data = selected_data | STORED_WIDTH'(head[engine]);
        selected_engine = selected_engine | 3'(engine);
      end
    end
  end

  assign selected_valid = grant != '0;

  // Output register
  logic                    output_valid;
  logic [2:0]              output_engine;
  logic [STORED_WIDTH-1:0] output_record;

  rex_skid_buffer #(
    .WIDTH (3 + STORED_WIDTH)
  ) u_output (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (selected_valid),
    .in_data   ({selected_engine, selected_data}),
    .in_ready  (output_ready),
    .out_valid (output_valid),
    .out_data  ({output_engine, output_record}),
    .out_ready (m_axis_tready)
  );

  assign m_axis_tvalid = output_valid & rst_n_hold;
  assign m_axis_tdata = {output_engine, RECORD_WIDTH'(output_record)};

  // Record credits: four per engine after reset, then one per record taken
  logic [3:0] startup;
  logic       startup_grant;

  assign startup_grant = startup[3] & (startup[2:0] < 3'(MATCH_CREDITS));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      startup <= 4'd0;
    end else if (startup != 4'd8 + 4'(MATCH_CREDITS)) begin
      startup <= startup + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_credit <= '0;
    end else begin
      record_credit <= grant | {ENGINES{startup_grant}};
    end
  end

endmodule
