// Four-state reset check: from unknown registers, every control output is known once the resets end
`timescale 1ns / 1ps

module reset_x_tb;

  // Both resets at their minimum length, and the time that the outputs are then watched
  localparam realtime RESET_NS = 100.0;
  localparam realtime WATCH_NS = 200.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

`ifdef CLUSTER
  logic pclk = 1'b0;
  logic presetn = 1'b0;

  always #5.0 pclk = ~pclk;

  wire        s_axis_tready;
  wire        m_axis_tvalid;
  wire [63:0] m_axis_tdata;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [15:0] scan_out;

  rex_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (128'd0),
    .s_axis_tkeep  (16'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (8'd0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Data outputs are qualified by their valid or ready and are not watched
  localparam int PORTS = 4;

  function automatic string port_name(int index);
    case (index)
      0: return "s_axis_tready";
      1: return "m_axis_tvalid";
      2: return "apb_pready";
      default: return "apb_pslverr";
    endcase
  endfunction

  function automatic logic [63:0] port_value(int index);
    case (index)
      0: return 64'(s_axis_tready);
      1: return 64'(m_axis_tvalid);
      2: return 64'(apb_pready);
      default: return 64'(apb_pslverr);
    endcase
  endfunction
`else
  wire        in_credit;
  wire        cfg_idle;
  wire        cfg_ack;
  wire [63:0] cfg_read_data;
  wire        match_valid;
  wire [60:0] match_data;
  wire [2:0]  evt_bytes;
  wire [1:0]  evt_steps;
  wire [2:0]  evt_hops;
  wire [1:0]  evt_matches;
  wire [1:0]  evt_errors;
  wire [1:0]  scan_out;

  rex_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (1'b0),
    .in_context     ('0),
    .in_group       (2'd0),
    .in_count       (5'd0),
    .in_last        (1'b0),
    .in_data        (128'd0),
    .in_credit      (in_credit),
    .cfg_enable     (1'b0),
    .cfg_idle       (cfg_idle),
    .cfg_request    (1'b0),
    .cfg_write      (1'b0),
    .cfg_table      (4'd0),
    .cfg_index      (8'd0),
    .cfg_write_data (64'd0),
    .cfg_ack        (cfg_ack),
    .cfg_read_data  (cfg_read_data),
    .match_valid    (match_valid),
    .match_data     (match_data),
    .match_credit   (1'b0),
    .evt_bytes      (evt_bytes),
    .evt_steps      (evt_steps),
    .evt_hops       (evt_hops),
    .evt_matches    (evt_matches),
    .evt_errors     (evt_errors),
    .scan_en        (1'b0),
    .scan_in        (2'd0),
    .scan_out       (scan_out)
  );

  // The event counts feed the top's counters with no valid beside them, and the top ORs the engines'
  // read data, which must be 0 outside cfg_ack, so both are watched like the strobes
  localparam int PORTS = 10;

  function automatic string port_name(int index);
    case (index)
      0: return "in_credit";
      1: return "cfg_idle";
      2: return "cfg_ack";
      3: return "cfg_read_data";
      4: return "match_valid";
      5: return "evt_bytes";
      6: return "evt_steps";
      7: return "evt_hops";
      8: return "evt_matches";
      default: return "evt_errors";
    endcase
  endfunction

  function automatic logic [63:0] port_value(int index);
    case (index)
      0: return 64'(in_credit);
      1: return 64'(cfg_idle);
      2: return 64'(cfg_ack);
      3: return cfg_read_data;
      4: return 64'(match_valid);
      5: return 64'(evt_bytes);
      6: return 64'(evt_steps);
      7: return 64'(evt_hops);
      8: return 64'(evt_matches);
      default: return 64'(evt_errors);
    endcase
  endfunction
`endif

  // First time each output was seen unknown after the resets, or -1
  realtime first_unknown [PORTS];
  int failures;

  initial begin
    for (int index = 0; index < PORTS; index++) begin
      first_unknown[index] = -1.0;
    end

    // Both resets asserted from time 0 and released together, away from either clock edge
    #(RESET_NS + 0.25);
    rst_n = 1'b1;
`ifdef CLUSTER
    presetn = 1'b1;
`endif

    // Watched at every falling core clock edge
    while ($realtime < RESET_NS + WATCH_NS) begin
      @(negedge clk);
      for (int index = 0; index < PORTS; index++) begin
        if (first_unknown[index] < 0.0 && $isunknown(port_value(index))) begin
          first_unknown[index] = $realtime;
        end
      end
    end

    failures = 0;
    for (int index = 0; index < PORTS; index++) begin
      if (first_unknown[index] < 0.0) begin
        $display("PORT %s PASS known from the reset's end through %0.1f ns", port_name(index), $realtime);
      end else begin
        $display("PORT %s FAIL unknown at %0.1f ns, %0.1f ns after the reset's end", port_name(index),
                 first_unknown[index], first_unknown[index] - RESET_NS);
        failures++;
      end
    end
    $display("WATCHED %0d outputs for %0.0f ns after %0.0f ns of reset, %0d unknown", PORTS, WATCH_NS, RESET_NS,
             failures);
    $finish;
  end

endmodule
