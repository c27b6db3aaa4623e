// Jedburgh-REX cluster: the ingress hub, eight regex engines, the match merger and the APB register
// block. The core clock runs everything but the APB front end, which runs on pclk; in shift mode
// both domains take test_clk and both reset synchronizers are held inactive.
module rex_cluster
  import rex_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tuser,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic core_clock;
  logic apb_clock;
  logic core_rst_n_hold;
  logic core_rst_n;
  logic apb_rst_n_hold;
  logic apb_rst_n;

  rex_clock_mux u_core_clock_mux (
    .clk_functional (clk),
    .clk_test       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clock)
  );

  rex_clock_mux u_apb_clock_mux (
    .clk_functional (pclk),
    .clk_test       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (apb_clock)
  );

  rex_reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_n_hold (core_rst_n_hold),
    .rst_n      (core_rst_n)
  );

  rex_reset_sync u_apb_reset_sync (
    .clk        (apb_clock),
    .rst_n_in   (presetn),
    .test_mode  (test_mode),
    .rst_n_hold (apb_rst_n_hold),
    .rst_n      (apb_rst_n)
  );

  // Ingress and hub
  logic                     beat_valid;
  logic [127:0]             beat_data;
  logic [15:0]              beat_keep;
  logic                     beat_last;
  logic [7:0]               beat_tag;
  logic                     beat_ready;
  logic [ENGINES-1:0]       engine_enable;
  logic [ENGINES-1:0]       credit_return;
  logic                     steer_write;
  logic                     steer_read;
  logic [7:0]               steer_index;
  logic [11:0]              steer_write_data;
  logic [11:0]              steer_read_data;
  logic [ENGINES-1:0]       send_valid;
  logic [CONTEXT_WIDTH-1:0] send_context;
  logic [1:0]               send_group;
  logic [4:0]               send_count;
  logic                     send_last;
  logic [127:0]             send_data;
  logic [ENGINES-1:0]       send_enable;
  logic [ENGINES-1:0]       count_beat;
  logic [ENGINES-1:0]       count_drop;
  logic [ENGINES-1:0]       count_message;
  logic                     count_unmapped;

  rex_ingress u_ingress (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .rst_n_hold    (core_rst_n_hold),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_tag      (beat_tag),
    .beat_ready    (beat_ready)
  );

  rex_hub u_hub (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_keep        (beat_keep),
    .beat_last        (beat_last),
    .beat_tag         (beat_tag),
    .beat_ready       (beat_ready),
    .engine_enable    (engine_enable),
    .credit_return    (credit_return),
    .steer_write      (steer_write),
    .steer_read       (steer_read),
    .steer_index      (steer_index),
    .steer_write_data (steer_write_data),
    .steer_read_data  (steer_read_data),
    .send_valid       (send_valid),
    .send_context     (send_context),
    .send_group       (send_group),
    .send_count       (send_count),
    .send_last        (send_last),
    .send_data        (send_data),
    .send_enable      (send_enable),
    .count_beat       (count_beat),
    .count_drop       (count_drop),
    .count_message    (count_message),
    .count_unmapped   (count_unmapped)
  );

  // Register block and its APB front end
  logic                     request;
  logic                     request_write;
  logic [9:0]               request_address;
  logic [31:0]              request_write_data;
  logic                     acknowledge;
  logic                     response_error;
  logic [31:0]              response_read_data;
  logic                     core_ready;
  logic [ENGINES-1:0]       engine_idle;
  logic [ENGINES-1:0]       table_request;
  logic                     table_write;
  logic [3:0]               table_number;
  logic [7:0]               table_index;
  logic [63:0]              table_write_data;
  logic                     table_ack;
  logic [63:0]              table_read_data;
  logic [ENGINES-1:0][2:0]  evt_bytes;
  logic [ENGINES-1:0][1:0]  evt_steps;
  logic [ENGINES-1:0][2:0]  evt_hops;
  logic [ENGINES-1:0][1:0]  evt_matches;
  logic [ENGINES-1:0][1:0]  evt_errors;

  rex_apb_front u_apb_front (
    .clk                (apb_clock),
    .rst_n              (apb_rst_n),
    .rst_n_hold         (apb_rst_n_hold),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_read_data (response_read_data),
    .core_ready         (core_ready)
  );

  rex_regs u_regs (
    .clk                (core_clock),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_error     (response_error),
    .response_read_data (response_read_data),
    .core_ready         (core_ready),
    .engine_enable      (engine_enable),
    .engine_idle        (engine_idle),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_number       (table_number),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_ack          (table_ack),
    .table_read_data    (table_read_data),
    .steer_write        (steer_write),
    .steer_read         (steer_read),
    .steer_index        (steer_index),
    .steer_write_data   (steer_write_data),
    .steer_read_data    (steer_read_data),
    .count_beat         (count_beat),
    .count_drop         (count_drop),
    .count_message      (count_message),
    .count_unmapped     (count_unmapped),
    .event_bytes        (evt_bytes),
    .event_steps        (evt_steps),
    .event_hops         (evt_hops),
    .event_matches      (evt_matches),
    .event_errors       (evt_errors)
  );

  // Match relay
  // The north row's records and events pass a relay register in the north strip, because their run
  // down the west strip to the merger is too long for one cycle. The south row's go straight.
  localparam int NORTH_FIRST = 5;

  logic [ENGINES-1:0]                   engine_match_valid;
  logic [ENGINES-1:0][RECORD_WIDTH-1:0] engine_match_data;
  logic [ENGINES-1:0][2:0]              engine_evt_bytes;
  logic [ENGINES-1:0][1:0]              engine_evt_steps;
  logic [ENGINES-1:0][2:0]              engine_evt_hops;
  logic [ENGINES-1:0][1:0]              engine_evt_matches;
  logic [ENGINES-1:0][1:0]              engine_evt_errors;
  logic [ENGINES-1:0]                   match_valid;
  logic [ENGINES-1:0][RECORD_WIDTH-1:0] match_data;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_match
    if (engine >= NORTH_FIRST) begin : g_relay
      rex_match_relay u_relay (
        .clk           (core_clock),
        .rst_n         (core_rst_n),
        .match_valid   (engine_match_valid[engine]),
        .match_data    (engine_match_data[engine]),
        .evt_bytes     (engine_evt_bytes[engine]),
        .evt_steps     (engine_evt_steps[engine]),
        .evt_hops      (engine_evt_hops[engine]),
        .evt_matches   (engine_evt_matches[engine]),
        .evt_errors    (engine_evt_errors[engine]),
        .record_valid  (match_valid[engine]),
        .record_data   (match_data[engine]),
        .event_bytes   (evt_bytes[engine]),
        .event_steps   (evt_steps[engine]),
        .event_hops    (evt_hops[engine]),
        .event_matches (evt_matches[engine]),
        .event_errors  (evt_errors[engine])
      );
    end else begin : g_direct
      assign match_valid[engine] = engine_match_valid[engine];
      assign match_data[engine] = engine_match_data[engine];
      assign evt_bytes[engine] = engine_evt_bytes[engine];
      assign evt_steps[engine] = engine_evt_steps[engine];
      assign evt_hops[engine] = engine_evt_hops[engine];
      assign evt_matches[engine] = engine_evt_matches[engine];
      assign evt_errors[engine] = engine_evt_errors[engine];
    end
  end

  // Merger
  logic [ENGINES-1:0] match_credit;

  rex_merger u_merger (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .rst_n_hold    (core_rst_n_hold),
    .test_enable   (scan_en),
    .record_valid  (match_valid),
    .record_data   (match_data),
    .record_credit (match_credit),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata)
  );

  // Spine
  logic [ENGINES-1:0]                   engine_rst_n;
  logic [ENGINES-1:0]                   in_valid;
  logic [ENGINES-1:0]                   in_credit;
  logic [ENGINES-1:0]                   cfg_enable;
  logic [ENGINES-1:0]                   cfg_idle;
  logic [ENGINES-1:0]                   cfg_request;
  logic [ENGINES-1:0]                   cfg_ack;
  logic [ENGINES-1:0][63:0]             cfg_read_data;
  logic [CONTEXT_WIDTH-1:0]             west_in_context;
  logic [1:0]                           west_in_group;
  logic [4:0]                           west_in_count;
  logic                                 west_in_last;
  logic [127:0]                         west_in_data;
  logic                                 west_cfg_write;
  logic [3:0]                           west_cfg_table;
  logic [7:0]                           west_cfg_index;
  logic [63:0]                          west_cfg_write_data;
  logic [CONTEXT_WIDTH-1:0]             east_in_context;
  logic [1:0]                           east_in_group;
  logic [4:0]                           east_in_count;
  logic                                 east_in_last;
  logic [127:0]                         east_in_data;
  logic                                 east_cfg_write;
  logic [3:0]                           east_cfg_table;
  logic [7:0]                           east_cfg_index;
  logic [63:0]                          east_cfg_write_data;

  rex_spine u_spine (
    .clk                 (core_clock),
    .rst_n               (core_rst_n),
    .send_valid          (send_valid),
    .send_context        (send_context),
    .send_group          (send_group),
    .send_count          (send_count),
    .send_last           (send_last),
    .send_data           (send_data),
    .send_enable         (send_enable),
    .credit_return       (credit_return),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_number        (table_number),
    .table_index         (table_index),
    .table_write_data    (table_write_data),
    .table_ack           (table_ack),
    .table_read_data     (table_read_data),
    .engine_idle         (engine_idle),
    .engine_rst_n        (engine_rst_n),
    .in_valid            (in_valid),
    .in_credit           (in_credit),
    .cfg_enable          (cfg_enable),
    .cfg_idle            (cfg_idle),
    .cfg_request         (cfg_request),
    .cfg_ack             (cfg_ack),
    .cfg_read_data       (cfg_read_data),
    .west_in_context     (west_in_context),
    .west_in_group       (west_in_group),
    .west_in_count       (west_in_count),
    .west_in_last        (west_in_last),
    .west_in_data        (west_in_data),
    .west_cfg_write      (west_cfg_write),
    .west_cfg_table      (west_cfg_table),
    .west_cfg_index      (west_cfg_index),
    .west_cfg_write_data (west_cfg_write_data),
    .east_in_context     (east_in_context),
    .east_in_group       (east_in_group),
    .east_in_count       (east_in_count),
    .east_in_last        (east_in_last),
    .east_in_data        (east_in_data),
    .east_cfg_write      (east_cfg_write),
    .east_cfg_table      (east_cfg_table),
    .east_cfg_index      (east_cfg_index),
    .east_cfg_write_data (east_cfg_write_data)
  );

  // Engines. Engines 0, 1, 5 and 6 (columns 0 and 1) take the spine's first stage, the others its
  // second. Each engine's scan chains start at two of the top's scan inputs. Scan stitching joins
  // each engine chain to a share of the top's flops and drives scan_out, which is tied low until then.
  logic [ENGINES-1:0][1:0] unused_scan_out;

  rex_engine u_engine_0 (
    .clk            (core_clock),
    .rst_n          (engine_rst_n[0]),
    .in_valid       (in_valid[0]),
    .in_context     (west_in_context),
    .in_group       (west_in_group),
    .in_count       (west_in_count),
    .in_last        (west_in_last),
    .in_data        (west_in_data),
    .in_credit      (in_credit[0]),
    .cfg_enable     (cfg_enable[0]),
    .cfg_idle       (cfg_idle[0]),
    .cfg_request    (cfg_request[0]),
    .cfg_write      (west_cfg_write),
    .cfg_table      (west_cfg_table),
    .cfg_index      (west_cfg_index),
    .cfg_write_data (west_cfg_write_data),
    .cfg_ack        (cfg_ack[0]),
    .cfg_read_data  (cfg_read_data[0]),
    .match_valid    (engine_match_valid[0]),
    .match_data     (engine_match_data[0]),
    .match_credit   (match_credit[0]),
    .evt_bytes      (engine_evt_bytes[0]),
    .evt_steps      (engine_evt_steps[0]),
    .evt_hops       (engine_evt_hops[0]),
    .evt_matches    (engine_evt_matches[0]),
    .evt_errors     (engine_evt_errors[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0+:2]),
    .scan_out       (unused_scan_out[0])
  );

  rex_engine u_engine_1 (
    .clk            (core_clock),
    .rst_n          (engine_rst_n[1]),
    .in_valid       (in_valid[1]),
    .in_context     (west_in_context),
    .in_group       (west_in_group),
    .in_count       (west_in_count),
    .in_last        (west_in_last),
    .in_data        (west_in_data),
    .in_credit      (in_credit[1]),
    .cfg_enable     (cfg_enable[1]),
    .cfg_idle       (cfg_idle[1]),
    .cfg_request    (cfg_request[1]),
    .cfg_write      (west_cfg_write),
    .cfg_table      (west_cfg_table),
    .cfg_index      (west_cfg_index),
    .cfg_write_data (west_cfg_write_data),
    .cfg_ack        (cfg_ack[1]),
    .cfg_read_data  (cfg_read_data[1]),
    .match_valid    (engine_match_valid[1]),
    .match_data     (engine_match_data[1]),
    .match_credit   (match_credit[1]),
    .evt_bytes      (engine_evt_bytes[1]),
    .evt_steps      (engine_evt_steps[1]),
    .evt_hops       (engine_evt_hops[1]),
    .evt_matches    (engine_evt_matches[1]),
    .evt_errors     (engine_evt_errors[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2+:2]),
    .scan_out       (unused_scan_out[1])
  );

  rex_engine u_engine_2 (
    .clk            (core_clock),
    .rst_n          (engine_rst_n[2]),
    .in_valid       (in_valid[2]),
    .in_context     (east_in_context),
    .in_group       (east_in_group),
    .in_count       (east_in_count),
    .in_last        (east_in_last),
    .in_data        (east_in_data),
    .in_credit      (in_credit[2]),
    .cfg_enable     (cfg_enable[2]),
    .cfg_idle       (cfg_idle[2]),
    .cfg_request    (cfg_request[2]),
    .cfg_write      (east_cfg_write),
    .cfg_table      (east_cfg_table),
    .cfg_index      (east_cfg_index),
    .cfg_write_data (east_cfg_write_data),
    .cfg_ack        (cfg_ack[2]),
    .cfg_read_data  (cfg_read_data[2]),
    .match_valid    (engine_match_valid[2]),
    .match_data     (engine_match_data[2]),
    .match_credit   (match_credit[2]),
    .evt_bytes      (engine_evt_bytes[2]),
    .evt_steps      (engine_evt_steps[2]),
    .evt_hops       (engine_evt_hops[2]),
    .evt_matches    (engine_evt_matches[2]),
    .evt_errors     (engine_evt_errors[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4+:2]),
    .scan_out       (unused_scan_out[2])
  );

  rex_engine u_engine_3 (
    .clk            (core_clock),
    .rst_n          (engine_rst_n[3]),
    .in_valid       (in_valid[3]),
    .in_context     (east_in_context),
    .in_group       (east_in_group),
    .in_count       (east_in_count),
    .in_last        (east_in_last),
    .in_data        (east_in_data),
    .in_credit      (in_credit[3]),
    .cfg_enable     (cfg_enable[3]),
    .cfg_idle       (cfg_idle[3]),
    .cfg_request    (cfg_request[3]),
    .cfg_write      (east_cfg_write),
    .cfg_table      (east_cfg_table),
    .cfg_index      (east_cfg_index),
    .cfg_write_data (east_cfg_write_data),
    .cfg_ack        (cfg_ack[3]),
    .cfg_read_data  (cfg_read_data[3]),
    .match_valid    (engine_match_valid[3]),
    .match_data     (engine_match_data[3]),
    .match_credit   (match_credit[3]),
    .evt_bytes      (engine_evt_bytes[3]),
    .evt_steps      (engine_evt_steps[3]),
    .evt_hops       (engine_evt_hops[3]),
    .evt_matches    (engine_evt_matches[3]),
    .evt_errors     (engine_evt_errors[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6+:2]),
    .scan_out       (unused_scan_out[3])
  );

  rex_engine u_engine_4 (
    .clk            (core_clock),
    .rst_n          (engine_rst_n[4]),
    .in_valid       (in_valid[4]),
    .in_context     (east_in_context),
    .in_group       (east_in_group),
    .in_count       (east_in_count),
    .in_last        (east_in_last),
    .in_data        (east_in_data),
    .in_credit      (in_credit[4]),
    .cfg_enable     (cfg_enable[4]),
    .cfg_idle       (cfg_idle[4]),
    .cfg_request    (cfg_request[4]),
    .cfg_write      (east_cfg_write),
    .cfg_table      (east_cfg_table),
    .cfg_index      (east_cfg_index),
    .cfg_write_data (east_cfg_write_data),
    .cfg_ack        (cfg_ack[4]),
    .cfg_read_data  (cfg_read_data[4]),
    .match_valid    (engine_match_valid[4]),
    .match_data     (engine_match_data[4]),
    .match_credit   (match_credit[4]),
    .evt_bytes      (engine_evt_bytes[4]),
    .evt_steps      (engine_evt_steps[4]),
    .evt_hops       (engine_evt_hops[4]),
    .evt_matches    (engine_evt_matches[4]),
    .evt_errors     (engine_evt_errors[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8+:2]),
    .scan_out       (unused_scan_out[4])
  );

  rex_engine u_engine_5 (
    .clk            (core_clock),
    .rst_n          (engine_rst_n[5]),
    .in_valid       (in_valid[5]),
    .in_context     (west_in_context),
    .in_group       (west_in_group),
    .in_count       (west_in_count),
    .in_last        (west_in_last),
    .in_data        (west_in_data),
    .in_credit      (in_credit[5]),
    .cfg_enable     (cfg_enable[5]),
    .cfg_idle       (cfg_idle[5]),
    .cfg_request    (cfg_request[5]),
    .cfg_write      (west_cfg_write),
    .cfg_table      (west_cfg_table),
    .cfg_index      (west_cfg_index),
    .cfg_write_data (west_cfg_write_data),
    .cfg_ack        (cfg_ack[5]),
    .cfg_read_data  (cfg_read_data[5]),
    .match_valid    (engine_match_valid[5]),
    .match_data     (engine_match_data[5]),
    .match_credit   (match_credit[5]),
    .evt_bytes      (engine_evt_bytes[5]),
    .evt_steps      (engine_evt_steps[5]),
    .evt_hops       (engine_evt_hops[5]),
    .evt_matches    (engine_evt_matches[5]),
    .evt_errors     (engine_evt_errors[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[10+:2]),
    .scan_out       (unused_scan_out[5])
  );

  rex_engine u_engine_6 (
    .clk            (core_clock),
    .rst_n          (engine_rst_n[6]),
    .in_valid       (in_valid[6]),
    .in_context     (west_in_context),
    .in_group       (west_in_group),
    .in_count       (west_in_count),
    .in_last        (west_in_last),
    .in_data        (west_in_data),
    .in_credit      (in_credit[6]),
    .cfg_enable     (cfg_enable[6]),
    .cfg_idle       (cfg_idle[6]),
    .cfg_request    (cfg_request[6]),
    .cfg_write      (west_cfg_write),
    .cfg_table      (west_cfg_table),
    .cfg_index      (west_cfg_index),
    .cfg_write_data (west_cfg_write_data),
    .cfg_ack        (cfg_ack[6]),
    .cfg_read_data  (cfg_read_data[6]),
    .match_valid    (engine_match_valid[6]),
    .match_data     (engine_match_data[6]),
    .match_credit   (match_credit[6]),
    .evt_bytes      (engine_evt_bytes[6]),
    .evt_steps      (engine_evt_steps[6]),
    .evt_hops       (engine_evt_hops[6]),
    .evt_matches    (engine_evt_matches[6]),
    .evt_errors     (engine_evt_errors[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[12+:2]),
    .scan_out       (unused_scan_out[6])
  );

  rex_engine u_engine_7 (
    .clk            (core_clock),
    .rst_n          (engine_rst_n[7]),
    .in_valid       (in_valid[7]),
    .in_context     (east_in_context),
    .in_group       (east_in_group),
    .in_count       (east_in_count),
    .in_last        (east_in_last),
    .in_data        (east_in_data),
    .in_credit      (in_credit[7]),
    .cfg_enable     (cfg_enable[7]),
    .cfg_idle       (cfg_idle[7]),
    .cfg_request    (cfg_request[7]),
    .cfg_write      (east_cfg_write),
    .cfg_table      (east_cfg_table),
    .cfg_index      (east_cfg_index),
    .cfg_write_data (east_cfg_write_data),
    .cfg_ack        (cfg_ack[7]),
    .cfg_read_data  (cfg_read_data[7]),
    .match_valid    (engine_match_valid[7]),
    .match_data     (engine_match_data[7]),
    .match_credit   (match_credit[7]),
    .evt_bytes      (engine_evt_bytes[7]),
    .evt_steps      (engine_evt_steps[7]),
    .evt_hops       (engine_evt_hops[7]),
    .evt_matches    (engine_evt_matches[7]),
    .evt_errors     (engine_evt_errors[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[14+:2]),
    .scan_out       (unused_scan_out[7])
  );

  assign scan_out = '0;

endmodule
