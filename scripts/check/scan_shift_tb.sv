// Scan shift through every chain of a gate-level netlist of either level
`timescale 1ns / 1ps

module scan_shift_tb;

  // LIMIT is the scan flop count of the netlist, which no chain can exceed
  parameter int CHAINS = 2;
  parameter int LIMIT = 8192;

  // A length is accepted only when the output has followed the input over this many cycles
  localparam int WINDOW = 512;
  localparam int CYCLES = LIMIT + WINDOW + 1;
  localparam real HALF_PERIOD = 5.0;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clock = ~clock;

  // Device, in shift with every other input held low
`ifdef CLUSTER
  rex_cluster dut (
    .clk           (1'b0),
    .rst_n         (1'b1),
    .pclk          (1'b0),
    .presetn       (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  (128'd0),
    .s_axis_tkeep  (16'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (8'd0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .test_clk      (clock),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  rex_engine dut (
    .clk            (clock),
    .rst_n          (1'b1),
    .in_valid       (1'b0),
    .in_context     ('0),
    .in_group       (2'd0),
    .in_count       (5'd0),
    .in_last        (1'b0),
    .in_data        (128'd0),
    .in_credit      (),
    .cfg_enable     (1'b0),
    .cfg_idle       (),
    .cfg_request    (1'b0),
    .cfg_write      (1'b0),
    .cfg_table      (4'd0),
    .cfg_index      (8'd0),
    .cfg_write_data (64'd0),
    .cfg_ack        (),
    .cfg_read_data  (),
    .match_valid    (),
    .match_data     (),
    .match_credit   (1'b0),
    .evt_bytes      (),
    .evt_steps      (),
    .evt_hops       (),
    .evt_matches    (),
    .evt_errors     (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // Bits sent and received, one per cycle and chain
  bit sent [CHAINS][CYCLES];
  bit received [CHAINS][CYCLES];
  int length [CHAINS];
  bit inverted [CHAINS];

  // Every chain gets its own pseudo-random sequence (x^31 + x^28 + 1)
  logic [30:0] sequence_state [CHAINS];

  // True when scan_out has been scan_in delayed by delay cycles, inverted or not, since the delay was filled
  function automatic bit follows(int chain, int delay, bit invert, int cycles);
    for (int n = delay; n < cycles; n++) begin
      if (received[chain][n] != (sent[chain][n - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The shortest delay that scan_out follows over at least WINDOW cycles
  function automatic void measure(int chain, int cycles);
    for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (follows(chain, delay, invert[0], cycles)) begin
          length[chain] = delay;
          inverted[chain] = invert[0];
          return;
        end
      end
    end
  endfunction

  int cycles;
  int found;
  int failures;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      sequence_state[chain] = 31'h2545_f491 ^ 31'(chain * 32'h9e37_79b9);
      length[chain] = 0;
    end

    // Shift, sampling scan_out just before the edge that takes the next bit
    cycles = 0;
    found = 0;
    while (cycles < CYCLES && found < CHAINS) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycles] = scan_out[chain];
        sequence_state[chain] = {sequence_state[chain][29:0], sequence_state[chain][30] ^ sequence_state[chain][27]};
        sent[chain][cycles] = sequence_state[chain][0];
        scan_in[chain] = sequence_state[chain][0];
      end
      cycles++;

      if (cycles % WINDOW == 0 || cycles == CYCLES) begin
        found = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (length[chain] == 0) begin
            measure(chain, cycles);
          end
          found += (length[chain] != 0);
        end
      end
    end

    // A length found early must still hold over everything shifted since
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("CHAIN %0d FAIL no length up to %0d flops: scan_out never followed scan_in", chain, cycles - WINDOW);
        failures++;
      end else if (!follows(chain, length[chain], inverted[chain], cycles)) begin
        $display("CHAIN %0d FAIL length %0d lost after %0d cycles", chain, length[chain], cycles);
        failures++;
      end else if (inverted[chain] != length[chain][0]) begin
        $display("CHAIN %0d FAIL length %0d with %0s output, against one inversion per flop", chain,
                 length[chain], inverted[chain] ? "an inverted" : "a true");
        failures++;
      end else begin
        $display("CHAIN %0d PASS length %0d, output %0s, %0d cycles followed", chain, length[chain],
                 inverted[chain] ? "inverted" : "true", cycles - length[chain]);
      end
    end
    $display("SHIFTED %0d cycles, %0d of %0d chains failed", cycles, failures, CHAINS);
    $finish;
  end

endmodule
