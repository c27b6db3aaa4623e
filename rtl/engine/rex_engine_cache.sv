// Default-target cache: the four start-state words and the four most recent default-hop targets
module rex_engine_cache
  import rex_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               clear,
  input  logic                               fill,
  input  logic [1:0]                         fill_group,
  input  logic [GROUPS-1:0][STATE_WIDTH-1:0] start_state,
  input  logic                               insert0,
  input  logic [STATE_WIDTH-1:0]             insert0_tag,
  input  logic [61:0]                        insert0_word,
  input  logic                               insert1,
  input  logic [STATE_WIDTH-1:0]             insert1_tag,
  input  logic [61:0]                        insert1_word,
  output logic [7:0]                         valid,
  output logic [7:0][STATE_WIDTH-1:0]        tag,
  output logic [7:0][61:0]                   word,
  output logic [7:0][GROUPS-1:0]             to_start,
  output logic [7:0]                         write
);

  logic [7:0] valid_q;
  logic [1:0] victim_q;

  // A target that two ports missed together is kept once
  logic [7:0] present0;
  logic [7:0] present1;
  logic       take0;
  logic       take1;
  logic       insert;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      present0[e] = valid_q[e] && (tag[e] == insert0_tag);
      present1[e] = valid_q[e] && (tag[e] == insert1_tag);
    end
  end

  assign take0 = insert0 && !(|present0);
  assign take1 = insert1 && !(|present1) && !take0;
  assign insert = take0 || take1;

  // Entry writes
  logic [STATE_WIDTH-1:0] source_tag;
  logic [61:0]            source_word;

  assign source_tag = fill ? start_state[fill_group] : (take1 ? insert1_tag : insert0_tag);
  assign source_word = take1 ? insert1_word : insert0_word;

  // Start states that an entry's default pointer names, for a second hop served by the cache. Start states
  // change only while the engine is disabled, and every enable empties the cache and fills the start
  // entries again, so the flags of every entry are formed once as its word is written.
  logic [GROUPS-1:0] source_to_start;

  for (genvar g = 0; g < GROUPS; g++) begin : g_start_link
    assign source_to_start[g] = source_word[WORD_HAS_DEFAULT]
                             && (source_word[WORD_DEFAULT +: STATE_WIDTH] == start_state[g]);
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic                   entry_clock;
    logic [STATE_WIDTH-1:0] tag_q;
    logic [61:0]            word_q;
    logic [GROUPS-1:0]      to_start_q;

    if (e < GROUPS) begin : g_start
      assign write[e] = fill && (fill_group == 2'(e));
    end else begin : g_target
      assign write[e] = insert && (victim_q == 2'(e - GROUPS));
    end

    rex_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[e]),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      tag_q <= source_tag;
      word_q <= source_word;
      to_start_q <= source_to_start;
    end

    assign tag[e] = tag_q;
    assign word[e] = word_q;
    assign to_start[e] = to_start_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      victim_q <= '0;
    end else if (clear) begin
      valid_q <= '0;
      victim_q <= '0;
    end else begin
      valid_q <= valid_q | write;
      if (insert) begin
        victim_q <= victim_q + 2'd1;
      end
    end
  end

  assign valid = valid_q;

endmodule
