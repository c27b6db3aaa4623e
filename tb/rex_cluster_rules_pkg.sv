// Rule tables of the bench runs, as lists of table words
package rex_cluster_rules_pkg;

  import rex_pkg::*;
  import rex_model_pkg::*;

  typedef struct packed {
    bit [3:0]  table_number;
    bit [7:0]  index;
    bit [63:0] data;
  } table_entry_t;

  // A label that no class map produces, because no first byte maps to class 63
  localparam bit [11:0] NEVER = 12'hFFF;
  localparam bit [11:0] NEVER_B = 12'hFFE;

  function automatic bit [11:0] label(int first, int second);
    return {6'(first), 6'(second)};
  endfunction

  function automatic table_entry_t state_entry(bit [10:0] state, bit [63:0] word);
    table_entry_t entry;
    entry.table_number = {1'b0, state[2:0]};
    entry.index = state[10:3];
    entry.data = word;
    return entry;
  endfunction

  function automatic table_entry_t map_entry(bit second, bit [7:0] byte_value, bit [31:0] lanes);
    table_entry_t entry;
    entry.table_number = second ? TABLE_MAP_SECOND : TABLE_MAP_FIRST;
    entry.index = byte_value;
    entry.data = {32'h0, lanes};
    return entry;
  endfunction

  function automatic table_entry_t start_entry(int group, bit [10:0] state);
    table_entry_t entry;
    entry.table_number = TABLE_START;
    entry.index = 8'(group);
    entry.data = {53'h0, state};
    return entry;
  endfunction

  function automatic bit [31:0] all_lanes(int class_number);
    return {4{8'(class_number)}};
  endfunction

  // Workload: every default leads to a start state, one hop a step, a match every eighth step.
  // Four start states T0-T3 (states 0-3) lead to eight states X0-X7 (states 8-15), one per bank, and
  // X(k) falls back to T(k mod 4). Bytes "a" and "b" as first byte walk the X states like a 3-bit shift
  // register, so the bank reads spread evenly. The second byte is always "a".
  function automatic void workload_rules(ref table_entry_t rules[$]);
    rules.delete();
    for (int j = 0; j < 4; j++) begin
      rules.push_back(state_entry(11'(j), bank_word(label(1, 1), 11'(8 + 2 * j), 2'd0,
                                                    label(2, 1), 11'(9 + 2 * j), j == 2 ? 2'd2 : 2'd0,
                                                    1'b0, 11'd0)));
    end
    for (int k = 0; k < 8; k++) begin
      rules.push_back(state_entry(11'(8 + k), bank_word(NEVER, 11'(k), 2'd0, NEVER_B, 11'(k + 1), 2'd1,
                                                         1'b1, 11'(k % 4))));
    end
    rules.push_back(map_entry(1'b0, "a", all_lanes(1)));
    rules.push_back(map_entry(1'b0, "b", all_lanes(2)));
    rules.push_back(map_entry(1'b1, "a", all_lanes(1)));
  endfunction

  // Small tables for runs that need traffic rather than throughput: matches on a quarter of the steps,
  // hops, and a pad transition. The variant swaps the masks and moves two states, for reloads.
  function automatic void small_rules(ref table_entry_t rules[$], input bit variant);
    bit [10:0] left;
    bit [10:0] right;
    left = variant ? 11'd17 : 11'd9;
    right = variant ? 11'd20 : 11'd10;
    rules.delete();
    rules.push_back(state_entry(11'd0, bank_word(label(1, 1), left, variant ? 2'd1 : 2'd0,
                                                 label(2, 1), right, variant ? 2'd0 : 2'd1, 1'b0, 11'd0)));
    rules.push_back(state_entry(left, bank_word(label(1, 1), 11'd0, 2'd2, label(2, 1), right, 2'd0, 1'b1,
                                                11'd0)));
    rules.push_back(state_entry(right, bank_word(label(2, 1), left, variant ? 2'd2 : 2'd3, label(1, 63), 11'd0,
                                                 2'd1, 1'b1, 11'd0)));
    rules.push_back(map_entry(1'b0, "a", all_lanes(1)));
    rules.push_back(map_entry(1'b0, "b", all_lanes(2)));
    rules.push_back(map_entry(1'b1, "a", all_lanes(1)));
    rules.push_back(map_entry(1'b1, "b", variant ? 32'h4141_4141 : all_lanes(1)));
  endfunction

  // Spine cases: "a" and "b" in either place, with a record on three steps of four. START (state 0) and
  // S2 (state 2) swap on "aa", so a record shows whether its step started from the start state; a
  // second byte "b" hops to S1 (state 1), and a pad step hops there and ends without a transition.
  function automatic void spine_rules(ref table_entry_t rules[$]);
    rules.delete();
    rules.push_back(state_entry(11'd0, bank_word(label(1, 1), 11'd2, 2'd0, label(2, 1), 11'd0, 2'd1, 1'b1,
                                                 11'd1)));
    rules.push_back(state_entry(11'd2, bank_word(label(1, 1), 11'd0, 2'd2, label(2, 1), 11'd2, 2'd0, 1'b1,
                                                 11'd1)));
    rules.push_back(state_entry(11'd1, bank_word(label(1, 2), 11'd2, 2'd2, label(2, 2), 11'd0, 2'd3, 1'b0,
                                                 11'd0)));
    rules.push_back(map_entry(1'b0, "a", all_lanes(1)));
    rules.push_back(map_entry(1'b0, "b", all_lanes(2)));
    rules.push_back(map_entry(1'b1, "a", all_lanes(1)));
    rules.push_back(map_entry(1'b1, "b", all_lanes(2)));
  endfunction

  // Crowded bank: ten hop targets D0-D9, all in bank 0, more than the eight-word cache can hold.
  // X(m) in banks 1-7 falls back to D(m), and D(i) leads on to X(2i) or X(2i+1) mod 10.
  function automatic bit [10:0] crowded_x(int m);
    return 11'(8 * (1 + m / 7) + 1 + m % 7);
  endfunction

  function automatic void crowded_rules(ref table_entry_t rules[$]);
    rules.delete();
    rules.push_back(state_entry(11'd0, bank_word(label(1, 1), crowded_x(0), 2'd0, label(2, 1), crowded_x(1),
                                                 2'd0, 1'b0, 11'd0)));
    for (int i = 0; i < 10; i++) begin
      rules.push_back(state_entry(11'(8 * (i + 1)),
                                  bank_word(label(1, 1), crowded_x((2 * i) % 10), 2'd0,
                                            label(2, 1), crowded_x((2 * i + 1) % 10), i % 4 == 1 ? 2'd1 : 2'd0,
                                            1'b0, 11'd0)));
    end
    for (int m = 0; m < 10; m++) begin
      rules.push_back(state_entry(crowded_x(m), bank_word(NEVER, 11'd0, 2'd0, NEVER_B, 11'd0, 2'd0, 1'b1,
                                                           11'(8 * (m + 1)))));
    end
    rules.push_back(map_entry(1'b0, "a", all_lanes(1)));
    rules.push_back(map_entry(1'b0, "b", all_lanes(2)));
    rules.push_back(map_entry(1'b1, "a", all_lanes(1)));
  endfunction

  // Hops in runs: P0-P7 (states 0-7) form a ring walked without hops by "a" and "d" ("d" matches).
  // "b" enters Y1 (state 9), and from there every "b" step hops Y1 -> Y2 -> P0 and back to Y1.
  // A closing "z" step hops once to Y2 and matches.
  function automatic void hop_run_rules(ref table_entry_t rules[$]);
    rules.delete();
    rules.push_back(state_entry(11'd0, bank_word(label(1, 1), 11'd1, 2'd0, label(2, 1), 11'd9, 2'd0,
                                                 1'b0, 11'd0)));
    for (int i = 1; i < 8; i++) begin
      rules.push_back(state_entry(11'(i), bank_word(label(1, 1), 11'((i + 1) % 8), 2'd0,
                                                    label(4, 1), 11'((i + 1) % 8), 2'd1, 1'b1, 11'd0)));
    end
    rules.push_back(state_entry(11'd9, bank_word(NEVER, 11'd0, 2'd0, NEVER_B, 11'd0, 2'd0, 1'b1, 11'd10)));
    rules.push_back(state_entry(11'd10, bank_word(label(5, 1), 11'd0, 2'd2, NEVER_B, 11'd0, 2'd0, 1'b1,
                                                  11'd0)));
    rules.push_back(map_entry(1'b0, "a", all_lanes(1)));
    rules.push_back(map_entry(1'b0, "b", all_lanes(2)));
    rules.push_back(map_entry(1'b0, "d", all_lanes(4)));
    rules.push_back(map_entry(1'b0, "z", all_lanes(5)));
    rules.push_back(map_entry(1'b1, "a", all_lanes(1)));
  endfunction

  // The hop-run table with its ten states numbered as given (P0-P7, Y1, Y2), as the committed cases of
  // tests/cases/hop_runs hold it
  function automatic void hop_run_numbered(ref table_entry_t rules[$], input bit [10:0] state[10]);
    rules.delete();
    rules.push_back(state_entry(state[0], bank_word(label(1, 1), state[1], 2'd0, label(2, 1), state[8], 2'd0,
                                                    1'b0, 11'd0)));
    for (int i = 1; i < 8; i++) begin
      rules.push_back(state_entry(state[i], bank_word(label(1, 1), state[(i + 1) % 8], 2'd0,
                                                      label(4, 1), state[(i + 1) % 8], 2'd1, 1'b1, state[0])));
    end
    rules.push_back(state_entry(state[8], bank_word(NEVER, 11'd0, 2'd0, NEVER_B, 11'd0, 2'd0, 1'b1, state[9])));
    rules.push_back(state_entry(state[9], bank_word(label(5, 1), state[0], 2'd2, NEVER_B, 11'd0, 2'd0, 1'b1,
                                                    state[0])));
    rules.push_back(map_entry(1'b0, "a", all_lanes(1)));
    rules.push_back(map_entry(1'b0, "b", all_lanes(2)));
    rules.push_back(map_entry(1'b0, "d", all_lanes(4)));
    rules.push_back(map_entry(1'b0, "z", all_lanes(5)));
    rules.push_back(map_entry(1'b1, "a", all_lanes(1)));
    rules.push_back(start_entry(0, state[0]));
  endfunction

  // Two hops a step that miss the cache: five chains A(k) -> B(k) -> C(k), and C(k) matches "h" into
  // A(k+1). The ten hop targets rotate, so the four recent-target entries never hold the next one.
  function automatic void hop_chain_rules(ref table_entry_t rules[$]);
    rules.delete();
    rules.push_back(state_entry(11'd0, bank_word(label(1, 1), 11'd8, 2'd1, NEVER_B, 11'd0, 2'd0, 1'b0,
                                                 11'd0)));
    for (int k = 0; k < 5; k++) begin
      rules.push_back(state_entry(11'(8 + k), bank_word(NEVER, 11'd0, 2'd0, NEVER_B, 11'd0, 2'd0, 1'b1,
                                                         11'(16 + k))));
      rules.push_back(state_entry(11'(16 + k), bank_word(NEVER, 11'd0, 2'd0, NEVER_B, 11'd0, 2'd0, 1'b1,
                                                          11'(24 + k))));
      rules.push_back(state_entry(11'(24 + k), bank_word(label(1, 1), 11'(8 + (k + 1) % 5), 2'(k % 3 + 1),
                                                          NEVER_B, 11'd0, 2'd0, 1'b0, 11'd0)));
    end
    rules.push_back(map_entry(1'b0, "h", all_lanes(1)));
    rules.push_back(map_entry(1'b1, "h", all_lanes(1)));
  endfunction

  // Directed cases: both labels, masks, one and two hops, a third hop (an error), the pad class, A winning
  // over an equal B, and a group 2 whose start state matches "aa" at once while group 0 does not.
  function automatic void directed_rules(ref table_entry_t rules[$]);
    rules.delete();
    rules.push_back(state_entry(11'd0, bank_word(label(1, 1), 11'd1, 2'd0, label(2, 1), 11'd2, 2'd1,
                                                 1'b1, 11'd4)));
    rules.push_back(state_entry(11'd1, bank_word(label(1, 1), 11'd1, 2'd2, label(1, 63), 11'd0, 2'd3,
                                                 1'b1, 11'd0)));
    rules.push_back(state_entry(11'd2, bank_word(label(3, 1), 11'd1, 2'd0, label(3, 1), 11'd3, 2'd1,
                                                 1'b1, 11'd1)));
    rules.push_back(state_entry(11'd4, bank_word(label(4, 1), 11'd1, 2'd1, label(4, 2), 11'd2, 2'd2,
                                                 1'b1, 11'd5)));
    rules.push_back(state_entry(11'd5, bank_word(label(5, 1), 11'd0, 2'd3, label(5, 2), 11'd1, 2'd0,
                                                 1'b1, 11'd6)));
    rules.push_back(state_entry(11'd8, bank_word(label(1, 1), 11'd1, 2'd1, label(2, 2), 11'd8, 2'd2,
                                                 1'b1, 11'd1)));
    rules.push_back(start_entry(1, 11'd1));
    rules.push_back(start_entry(2, 11'd8));
    rules.push_back(start_entry(3, 11'd2));
    // Groups 1 and 3 swap "a" and "b"; class bits 7:6 carry junk that must be ignored
    rules.push_back(map_entry(1'b0, "a", 32'h02010201));
    rules.push_back(map_entry(1'b0, "b", 32'h01020102));
    rules.push_back(map_entry(1'b0, "c", 32'hC343_8303));
    rules.push_back(map_entry(1'b0, "d", all_lanes(4)));
    rules.push_back(map_entry(1'b0, "e", all_lanes(5)));
    rules.push_back(map_entry(1'b0, "f", all_lanes(6)));
    rules.push_back(map_entry(1'b1, "a", all_lanes(1)));
    rules.push_back(map_entry(1'b1, "b", all_lanes(2)));
    rules.push_back(map_entry(1'b1, "c", 32'h4181_C101));
    rules.push_back(map_entry(1'b1, "d", all_lanes(1)));
    rules.push_back(map_entry(1'b1, "e", all_lanes(1)));
    rules.push_back(map_entry(1'b1, "f", all_lanes(1)));
  endfunction

  // Default-target cache cases. Group g starts at S(g); W(g) hops back to S(g) on "aa" (label A there) and
  // on "ca" (label B there, except in S(0), whose label B equals its label A). V(g) hops to N(g), which
  // differs from S(g) only in bit 10. R(i) hops to T(i), and the T states, whose mask the variant changes,
  // lead on from R(i) to R(i+1) and back to W(0).
  function automatic bit [10:0] cache_state(string kind, int number);
    bit [10:0] start;
    start = 11'(number == 0 ? 'h011 : number == 1 ? 'h02A : number == 2 ? 'h033 : 'h04C);
    case (kind)
      "S": return start;
      "N": return start ^ 11'h400;
      "W": return 11'('h0C0 + 9 * number);
      "V": return 11'('h104 + 9 * number);
      "R": return 11'('h142 + 9 * number);
      default: return 11'('h186 + 9 * number);
    endcase
  endfunction

  function automatic void cache_targets(ref table_entry_t rules[$], input bit variant);
    rules.delete();
    for (int i = 0; i < 4; i++) begin
      rules.push_back(state_entry(cache_state("T", i),
                                  bank_word(label(1, 1), i == 3 ? cache_state("W", 0) : cache_state("R", i + 1),
                                            variant ? 2'd2 : 2'd1, NEVER_B, 11'd0, 2'd0, 1'b0, 11'd0)));
    end
  endfunction

  function automatic void cache_rules(ref table_entry_t rules[$]);
    table_entry_t targets[$];
    cache_targets(targets, 1'b0);
    rules = targets;
    for (int g = 0; g < 4; g++) begin
      rules.push_back(state_entry(cache_state("S", g), bank_word(label(1, 1), cache_state("W", g), 2'd1,
                                                                   label(g == 0 ? 1 : 3, 1),
                                                                   cache_state(g == 0 ? "V" : "W", g), 2'd3,
                                                                   1'b0, 11'd0)));
      rules.push_back(state_entry(cache_state("W", g), bank_word(label(2, 1), cache_state("V", g), 2'd0,
                                                                   label(4, 1), cache_state("R", 0), 2'd0,
                                                                   1'b1, cache_state("S", g))));
      rules.push_back(state_entry(cache_state("V", g), bank_word(NEVER, 11'd0, 2'd0, NEVER_B, 11'd0, 2'd0,
                                                                   1'b1, cache_state("N", g))));
      rules.push_back(state_entry(cache_state("N", g), bank_word(label(1, 1), cache_state("W", g), 2'd2,
                                                                   NEVER_B, 11'd0, 2'd0, 1'b0, 11'd0)));
      rules.push_back(state_entry(cache_state("R", g), bank_word(NEVER, 11'd0, 2'd0, NEVER_B, 11'd0, 2'd0,
                                                                   1'b1, cache_state("T", g))));
      rules.push_back(start_entry(g, cache_state("S", g)));
    end
    rules.push_back(map_entry(1'b0, "a", all_lanes(1)));
    rules.push_back(map_entry(1'b0, "b", all_lanes(2)));
    rules.push_back(map_entry(1'b0, "c", all_lanes(3)));
    rules.push_back(map_entry(1'b0, "d", all_lanes(4)));
    rules.push_back(map_entry(1'b1, "a", all_lanes(1)));
  endfunction

  // Every byte value in the workload, classed as "a" (class 1) or "b" (class 2) by its bit 1. The 256
  // values fall into eight sets of 32 (wide_set), and each set toggles every bit. Engine e takes its first
  // bytes from set e and its second bytes from set e + 4, so every ingress lane carries all 256 values
  // while each engine loads 64 map words rather than 512.
  function automatic bit [7:0] wide_byte(int set, int number);
    bit [7:0] value;
    value[7:3] = 5'(number);
    value[2:0] = 3'(set) ^ value[5:3] ^ {1'b0, value[7:6]};
    return value;
  endfunction

  function automatic void wide_map_rules(ref table_entry_t rules[$], input int e);
    rules.delete();
    for (int pass = 1; pass <= 2; pass++) begin
      for (int i = 0; i < 32; i++) begin
        bit [7:0] first;
        first = wide_byte(e, i);
        if (1 + first[1] == pass) rules.push_back(map_entry(1'b0, first, all_lanes(pass)));
        if (pass == 1) rules.push_back(map_entry(1'b1, wide_byte((e + 4) % 8, i), all_lanes(1)));
      end
    end
  endfunction

  // One hop a step that the cache does not serve. Four start states T0-T3 (states 0-3); twelve states
  // X0-X11 (16-27) where steps begin, whose words have no label that the traffic makes and hop to a target
  // Y(k) of their own (36-47); Y(k) takes the step to X(k+1) on "aa" and X(k+2) on "ba", modulo 12. The
  // walk visits the X states evenly and only moves forward, so a flow meets its own recent targets again
  // only after six steps or more, when the four recent entries of the cache have moved on. Three of the
  // 24 Y transitions match, one step in eight.
  function automatic void order_rules(ref table_entry_t rules[$]);
    rules.delete();
    for (int g = 0; g < 4; g++)
      rules.push_back(state_entry(11'(g), bank_word(label(1, 1), 11'd16, 2'd0, label(2, 1), 11'd17, 2'd0, 1'b0,
                                                    11'd0)));
    for (int k = 0; k < 12; k++) begin
      rules.push_back(state_entry(11'(16 + k), bank_word(NEVER, 11'd0, 2'd0, NEVER_B, 11'd0, 2'd0, 1'b1,
                                                          11'(36 + k))));
      rules.push_back(state_entry(11'(36 + k), bank_word(label(1, 1), 11'(16 + (k + 1) % 12), k == 1 ? 2'd1 : 2'd0,
                                                          label(2, 1), 11'(16 + (k + 2) % 12),
                                                          k == 5 ? 2'd2 : k == 9 ? 2'd3 : 2'd0, 1'b0, 11'd0)));
    end
    for (int g = 0; g < 4; g++) rules.push_back(start_entry(g, 11'(g)));
    rules.push_back(map_entry(1'b0, "a", all_lanes(1)));
    rules.push_back(map_entry(1'b0, "b", all_lanes(2)));
    rules.push_back(map_entry(1'b1, "a", all_lanes(1)));
  endfunction

  // Hops in runs of 100 steps. START (T0, state 0) and the ring M1-M7 (states 9-15) take "aa" in their own
  // word ("aa" from M5 matches); "ba" leads into H(k) (states 16-31). H(k) and its first target A(k)
  // (32-47) have no label that the traffic makes, so every step from H(k) hops twice, through A(k) to
  // B(k) (48-63), which takes "ba" to H(k+1) and "aa" back to M1. Two of the B transitions match.
  function automatic bit [10:0] hop_order_state(string kind, int number);
    case (kind)
      "M": return 11'(number == 0 ? 0 : 8 + number);
      "H": return 11'(16 + number);
      "A": return 11'(32 + (number + 3) % 16);
      default: return 11'(48 + (number + 6) % 16);
    endcase
  endfunction

  function automatic void hop_order_rules(ref table_entry_t rules[$]);
    rules.delete();
    for (int i = 0; i < 8; i++)
      rules.push_back(state_entry(hop_order_state("M", i),
                                  bank_word(label(1, 1), hop_order_state("M", (i + 1) % 8), i == 5 ? 2'd1 : 2'd0,
                                            label(2, 1), hop_order_state("H", i), 2'd0, 1'b0, 11'd0)));
    for (int g = 1; g < 4; g++)
      rules.push_back(state_entry(11'(g), bank_word(label(1, 1), hop_order_state("M", 1), 2'd0, label(2, 1),
                                                    hop_order_state("H", 0), 2'd0, 1'b0, 11'd0)));
    for (int k = 0; k < 16; k++) begin
      rules.push_back(state_entry(hop_order_state("H", k), bank_word(NEVER, 11'd0, 2'd0, NEVER_B, 11'd0, 2'd0, 1'b1,
                                                                     hop_order_state("A", k))));
      rules.push_back(state_entry(hop_order_state("A", k), bank_word(NEVER, 11'd0, 2'd0, NEVER_B, 11'd0, 2'd0, 1'b1,
                                                                     hop_order_state("B", k))));
      rules.push_back(state_entry(hop_order_state("B", k),
                                  bank_word(label(2, 1), hop_order_state("H", (k + 1) % 16), k % 8 == 3 ? 2'd2 : 2'd0,
                                            label(1, 1), hop_order_state("M", 1), 2'd0, 1'b0, 11'd0)));
    end
    for (int g = 0; g < 4; g++) rules.push_back(start_entry(g, 11'(g)));
    rules.push_back(map_entry(1'b0, "a", all_lanes(1)));
    rules.push_back(map_entry(1'b0, "b", all_lanes(2)));
    rules.push_back(map_entry(1'b1, "a", all_lanes(1)));
  endfunction

  // Hops in runs on drawn state numbers. The zero-hop part Z0-Z12 (Z0 is START[0]) takes "aa" to the next Z
  // and "ba" into F(i). F0-F15 and their first targets A(k) have no label that the traffic makes, so every
  // step from F(k) hops twice, through A(k) to B(k), which takes "ba" to F(k+1) and "aa" back to
  // Z(1 + k mod 12). START[1]-START[3] fall back to START[0]. The states come in the order Z0-Z12,
  // START[1]-START[3], F0-F15, A0-A15, B0-B15, and the masks in the order of the Z and B words, A and B.
  localparam int DRAW_ZERO = 13;
  localparam int DRAW_FAR = 16;
  localparam int DRAW_STATES = DRAW_ZERO + 3 + 3 * DRAW_FAR;

  function automatic void hop_draw_rules(ref table_entry_t rules[$], input bit [10:0] state[DRAW_STATES],
                                         input bit [1:0] mask[DRAW_ZERO + DRAW_FAR][2]);
    int far;
    int first;
    int second;

    far = DRAW_ZERO + 3;
    first = far + DRAW_FAR;
    second = first + DRAW_FAR;
    rules.delete();
    for (int i = 0; i < DRAW_ZERO; i++)
      rules.push_back(state_entry(state[i], bank_word(label(1, 1), state[(i + 1) % DRAW_ZERO], mask[i][0],
                                                      label(2, 1), state[far + i], mask[i][1], 1'b0, 11'd0)));
    for (int g = 1; g < 4; g++)
      rules.push_back(state_entry(state[DRAW_ZERO + g - 1], bank_word(NEVER, 11'd0, 2'd0, NEVER_B, 11'd0, 2'd0,
                                                                      1'b1, state[0])));
    for (int k = 0; k < DRAW_FAR; k++) begin
      rules.push_back(state_entry(state[far + k], bank_word(NEVER, 11'd0, 2'd0, NEVER_B, 11'd0, 2'd0, 1'b1,
                                                            state[first + k])));
      rules.push_back(state_entry(state[first + k], bank_word(NEVER, 11'd0, 2'd0, NEVER_B, 11'd0, 2'd0, 1'b1,
                                                              state[second + k])));
      rules.push_back(state_entry(state[second + k],
                                  bank_word(label(2, 1), state[far + (k + 1) % DRAW_FAR], mask[DRAW_ZERO + k][0],
                                            label(1, 1), state[1 + k % (DRAW_ZERO - 1)], mask[DRAW_ZERO + k][1],
                                            1'b0, 11'd0)));
    end
    rules.push_back(start_entry(0, state[0]));
    for (int g = 1; g < 4; g++) rules.push_back(start_entry(g, state[DRAW_ZERO + g - 1]));
    rules.push_back(map_entry(1'b0, "a", all_lanes(1)));
    rules.push_back(map_entry(1'b0, "b", all_lanes(2)));
    rules.push_back(map_entry(1'b1, "a", all_lanes(1)));
  endfunction

  // A second hop from another group's start word to the group's own start. START[0] is S0 (state 0x010,
  // bank 0) and START[1] is S1 (0x021). Runs of "aa" steps match in their own word on S0 and the ring
  // M1-M7 (0x081-0x087, "aa" from M5 matches). "ba" leads to Q (0x108, in S0's bank), whose word misses
  // and hops to S1, whose word misses and hops to S0, which takes "ba" back to Q and "aa" to M1.
  function automatic bit [10:0] start_hop_state(string kind, int number);
    case (kind)
      "S": return 11'('h010 + 'h011 * number);
      "M": return number == 0 ? 11'h010 : 11'('h080 + number);
      default: return 11'h108;
    endcase
  endfunction

  function automatic void start_hop_rules(ref table_entry_t rules[$]);
    rules.delete();
    for (int i = 0; i < 8; i++)
      rules.push_back(state_entry(start_hop_state("M", i),
                                  bank_word(label(1, 1), start_hop_state("M", i == 7 ? 0 : i + 1),
                                            i == 5 ? 2'd1 : 2'd0, label(2, 1), start_hop_state("Q", 0), 2'd0,
                                            1'b0, 11'd0)));
    rules.push_back(state_entry(start_hop_state("Q", 0), bank_word(NEVER, 11'd0, 2'd0, NEVER_B, 11'd0, 2'd0, 1'b1,
                                                                   start_hop_state("S", 1))));
    rules.push_back(state_entry(start_hop_state("S", 1), bank_word(NEVER, 11'd0, 2'd0, NEVER_B, 11'd0, 2'd0, 1'b1,
                                                                   start_hop_state("S", 0))));
    for (int g = 2; g < 4; g++)
      rules.push_back(state_entry(start_hop_state("S", g), bank_word(label(1, 1), start_hop_state("M", 1), 2'd0,
                                                                     NEVER_B, 11'd0, 2'd0, 1'b0, 11'd0)));
    for (int g = 0; g < 4; g++) rules.push_back(start_entry(g, start_hop_state("S", g)));
    rules.push_back(map_entry(1'b0, "a", all_lanes(1)));
    rules.push_back(map_entry(1'b0, "b", all_lanes(2)));
    rules.push_back(map_entry(1'b1, "a", all_lanes(1)));
  endfunction

  // Block tables for one engine, with or without hops. With hops, the workload's walk: the start states
  // T0-T3 (states 0-3) lead to X0-X7 (8-15), and X(k) hops to T(k mod 4), whose cached word takes the
  // step. Without hops, a ring R0-R15 (states 0-15) walked by "aa" and "ba". A rare first byte "c"
  // matches, in X(k)'s own word or from R5.
  function automatic void block_rules(ref table_entry_t rules[$], input bit hops);
    rules.delete();
    for (int i = 0; i < 16; i++) begin
      if (hops && i < 4)
        rules.push_back(state_entry(11'(i), bank_word(label(1, 1), 11'(8 + 2 * i), 2'd0, label(2, 1),
                                                      11'(9 + 2 * i), 2'd0, 1'b0, 11'd0)));
      else if (hops && i >= 8)
        rules.push_back(state_entry(11'(i), bank_word(label(3, 1), 11'(i % 4), 2'(1 + i % 3), NEVER_B, 11'd0,
                                                      2'd0, 1'b1, 11'(i % 4))));
      else if (!hops)
        rules.push_back(state_entry(11'(i), bank_word(label(1, 1), 11'((2 * i) % 16), i == 5 ? 2'd1 : 2'd0,
                                                      label(2, 1), 11'((2 * i + 1) % 16), 2'd0, 1'b0, 11'd0)));
    end
    for (int g = 0; g < 4; g++) rules.push_back(start_entry(g, 11'(g)));
    rules.push_back(map_entry(1'b0, "a", all_lanes(1)));
    rules.push_back(map_entry(1'b0, "b", all_lanes(2)));
    rules.push_back(map_entry(1'b0, "c", all_lanes(3)));
    rules.push_back(map_entry(1'b1, "a", all_lanes(1)));
  endfunction

  // Group change against its tag's beats. Every byte of the case maps to class 1 as a first byte and
  // class 2 as a second byte in every group. START[1] (P, 0x011) and START[3] (R, 0x023) loop on
  // themselves and report every step, full and pad, with masks that tell them apart; START[0] (Z, state
  // 0) and START[2] (0x032) loop without records.
  function automatic void race_rules(ref table_entry_t rules[$], input bit [7:0] bytes[$]);
    rules.delete();
    rules.push_back(state_entry(11'h000, bank_word(label(1, 2), 11'h000, 2'd0, label(1, 63), 11'h000, 2'd0, 1'b0,
                                                   11'd0)));
    rules.push_back(state_entry(11'h011, bank_word(label(1, 2), 11'h011, 2'd1, label(1, 63), 11'h011, 2'd2, 1'b0,
                                                   11'd0)));
    rules.push_back(state_entry(11'h032, bank_word(label(1, 2), 11'h032, 2'd0, label(1, 63), 11'h032, 2'd0, 1'b0,
                                                   11'd0)));
    rules.push_back(state_entry(11'h023, bank_word(label(1, 2), 11'h023, 2'd2, label(1, 63), 11'h023, 2'd1, 1'b0,
                                                   11'd0)));
    rules.push_back(start_entry(0, 11'h000));
    rules.push_back(start_entry(1, 11'h011));
    rules.push_back(start_entry(2, 11'h032));
    rules.push_back(start_entry(3, 11'h023));
    foreach (bytes[i]) rules.push_back(map_entry(1'b0, bytes[i], all_lanes(1)));
    foreach (bytes[i]) rules.push_back(map_entry(1'b1, bytes[i], all_lanes(2)));
  endfunction

  // Groups that differ in classes and start state, for random group changes. Group g maps every byte of
  // the alphabet to class 1 + g as a first byte and 5 + g as a second byte, and walks two states of its
  // own, U(g) (0x100 + 0x11g) and V(g) (0x205 + 0x11g), which alternate and report every step, full and
  // pad. A step taken with another group's classes finds no label and leaves no record.
  function automatic void race_group_rules(ref table_entry_t rules[$], input bit [7:0] bytes[$]);
    bit [31:0] first;
    bit [31:0] second;
    rules.delete();
    for (int g = 0; g < 4; g++) begin
      bit [10:0] u;
      bit [10:0] v;
      u = 11'('h100 + 'h11 * g);
      v = 11'('h205 + 'h11 * g);
      rules.push_back(state_entry(u, bank_word(label(1 + g, 5 + g), v, 2'd1, label(1 + g, 63), u, 2'd3, 1'b0,
                                               11'd0)));
      rules.push_back(state_entry(v, bank_word(label(1 + g, 5 + g), u, 2'd2, label(1 + g, 63), v, 2'd3, 1'b0,
                                               11'd0)));
      rules.push_back(start_entry(g, u));
      first[8*g +: 8] = 8'(1 + g);
      second[8*g +: 8] = 8'(5 + g);
    end
    foreach (bytes[i]) rules.push_back(map_entry(1'b0, bytes[i], first));
    foreach (bytes[i]) rules.push_back(map_entry(1'b1, bytes[i], second));
  endfunction

  // A record at every step of "a" bytes. START[0] (state 0) takes every full step back to itself with mask 1
  // and every pad step with mask 2. With the second group, START[2] (state 0x032) does the same with the
  // masks swapped, so that a record shows the group of its step.
  function automatic void report_rules(ref table_entry_t rules[$], input bit second_group);
    rules.delete();
    rules.push_back(state_entry(11'h000, bank_word(label(1, 2), 11'h000, 2'd1, label(1, 63), 11'h000, 2'd2, 1'b0,
                                                   11'd0)));
    if (second_group) begin
      rules.push_back(state_entry(11'h032, bank_word(label(1, 2), 11'h032, 2'd2, label(1, 63), 11'h032, 2'd1, 1'b0,
                                                     11'd0)));
      rules.push_back(start_entry(2, 11'h032));
    end
    rules.push_back(map_entry(1'b0, "a", all_lanes(1)));
    rules.push_back(map_entry(1'b1, "a", all_lanes(2)));
  endfunction

  // Two uncached hops a step, every step reporting. H(k) (states 0-31) and A(k) (32-63) have no label, so
  // each step hops from H(k) through A(k) to B(k) (64-95), whose "aa" leads to H(k+1) with a match. The ring
  // is long enough that a flow rarely finds its targets among the cache's four recent entries.
  function automatic void give_way_hop_rules(ref table_entry_t rules[$]);
    rules.delete();
    for (int k = 0; k < 32; k++) begin
      rules.push_back(state_entry(11'(k), bank_word(NEVER, 11'd0, 2'd0, NEVER_B, 11'd0, 2'd0, 1'b1, 11'(32 + k))));
      rules.push_back(state_entry(11'(32 + k), bank_word(NEVER, 11'd0, 2'd0, NEVER_B, 11'd0, 2'd0, 1'b1,
                                                         11'(64 + k))));
      rules.push_back(state_entry(11'(64 + k), bank_word(label(1, 2), 11'((k + 1) % 32), 2'd1, NEVER_B, 11'd0,
                                                         2'd0, 1'b0, 11'd0)));
    end
    for (int g = 0; g < 4; g++) rules.push_back(start_entry(g, 11'd0));
    rules.push_back(map_entry(1'b0, "a", all_lanes(1)));
    rules.push_back(map_entry(1'b1, "a", all_lanes(2)));
  endfunction

  // Random tables over a few states and bytes, so that labels, hops, errors and matches all occur
  function automatic void random_rules(ref table_entry_t rules[$], ref bit [7:0] alphabet[$]);
    bit [10:0] states[$];
    bit used[2048];
    bit [10:0] candidate;
    int count;

    rules.delete();
    alphabet.delete();
    foreach (used[i]) used[i] = 1'b0;
    count = 12 + $urandom_range(0, 8);
    while (states.size() < count) begin
      candidate = 11'($urandom_range(0, 47));
      if (used[candidate]) continue;
      used[candidate] = 1'b1;
      states.push_back(candidate);
    end
    foreach (states[i]) begin
      bit [11:0] label_a;
      bit [11:0] label_b;
      label_a = label($urandom_range(1, 3), $urandom_range(0, 4) == 0 ? 63 : $urandom_range(1, 3));
      label_b = $urandom_range(0, 5) == 0 ? label_a : label($urandom_range(1, 3), $urandom_range(1, 3));
      rules.push_back(state_entry(states[i],
                                  bank_word(label_a, states[$urandom_range(0, count - 1)], 2'($urandom_range(0, 3)),
                                            label_b, states[$urandom_range(0, count - 1)], 2'($urandom_range(0, 3)),
                                            $urandom_range(0, 9) < 6, states[$urandom_range(0, count - 1)])));
    end
    for (int g = 0; g < GROUPS; g++) rules.push_back(start_entry(g, states[$urandom_range(0, count - 1)]));
    while (alphabet.size() < 6) begin
      bit [7:0] value;
      bit seen;
      value = 8'($urandom_range(0, 255));
      seen = 1'b0;
      foreach (alphabet[i]) if (alphabet[i] == value) seen = 1'b1;
      if (!seen) alphabet.push_back(value);
    end
    foreach (alphabet[i]) begin
      bit [31:0] first;
      bit [31:0] second;
      for (int g = 0; g < GROUPS; g++) begin
        first[8*g +: 8] = {2'($urandom_range(0, 3)), 6'($urandom_range(1, 3))};
        second[8*g +: 8] = {2'($urandom_range(0, 3)), 6'($urandom_range(1, 3))};
      end
      rules.push_back(map_entry(1'b0, alphabet[i], first));
      rules.push_back(map_entry(1'b1, alphabet[i], second));
    end
  endfunction

endpackage
