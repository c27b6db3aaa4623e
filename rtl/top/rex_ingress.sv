// Ingress port: the skid register takes every beat straight from the pins
module rex_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_hold,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tuser,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_keep,
  output logic         beat_last,
  output logic [7:0]   beat_tag,
  input  logic         beat_ready
);

  localparam int BEAT_WIDTH = 128 + 16 + 1 + 8;

  logic                  reset_n;
  logic                  ready;
  logic [BEAT_WIDTH-1:0] head;

  // Local copy of the timed reset. It is kept apart from the equal registers of the other units, so
  // that each unit's reset tree starts at its own register.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  rex_skid_buffer #(
    .WIDTH (BEAT_WIDTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (s_axis_tvalid),
    .in_data   ({s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata}),
    .in_ready  (ready),
    .out_valid (beat_valid),
    .out_data  (head),
    .out_ready (beat_ready)
  );

  assign beat_tag = head[152:145];
  assign beat_last = head[144];
  assign beat_keep = head[143:128];
  assign beat_data = head[127:0];

  // Held low from the first moment of a core reset
  assign s_axis_tready = ready & rst_n_hold;

endmodule
