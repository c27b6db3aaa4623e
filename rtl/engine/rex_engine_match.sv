// Match FIFO of 16 records and the credit-based match port.
// Even and odd positions sit in two banks of eight, so the two records that the read ports can finish in
// one cycle go to different banks and each bank has one write bus.
module rex_engine_match
  import rex_pkg::*;
#(
  parameter int STORED_WIDTH = RECORD_CONTEXT + CONTEXT_WIDTH
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    push0,
  input  logic [STORED_WIDTH-1:0] record0,
  input  logic                    push1,
  input  logic [STORED_WIDTH-1:0] record1,
  input  logic                    credit,
  output logic                    room,
  output logic                    empty,
  output logic                    match_valid,
  output logic [RECORD_WIDTH-1:0] match_data
);

  localparam int DEPTH = 16;
  localparam int WIDTH = STORED_WIDTH;
  // Steps issue only while eight more records fit: one step in flight for each of the four stepping slots,
  // two in the completion stage, and two more that may arrive while the flag is a cycle old
  localparam int ROOM_LIMIT = DEPTH - 4 - 2 - 2;

  logic [3:0]        write_q;
  logic [3:0]        read_q;
  logic [4:0]        count_q;
  logic [2:0]        credit_q;
  logic              room_q;
  logic              valid_q;
  logic [WIDTH-1:0]  data_q;

  // Bank inputs
  logic [WIDTH-1:0]  first_record;
  logic [WIDTH-1:0]  even_record;
  logic [WIDTH-1:0]  odd_record;
  logic [3:0]        second_position;
  logic [1:0]        pushes;

  assign first_record = push0 ? record0 : record1;
  assign even_record = write_q[0] ? record1 : first_record;
  assign odd_record = write_q[0] ? first_record : record1;
  assign second_position = write_q + 4'd1;
  assign pushes = {1'b0, push0} + {1'b0, push1};

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_write;
    logic             entry_clock;
    logic [WIDTH-1:0] record_q;

    assign entry_write = ((pushes != 2'd0) && (write_q == 4'(e))) || ((pushes == 2'd2) && (second_position == 4'(e)));

    rex_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      record_q <= (e % 2 == 0) ? even_record : odd_record;
    end

    assign entry_q[e] = record_q;
  end

  // Send against credits
  logic send;

  assign send = (credit_q != 3'd0) && (count_q != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      credit_q <= '0;
      room_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      write_q <= write_q + 4'(pushes);
      read_q <= read_q + {3'b000, send};
      count_q <= count_q + 5'(pushes) - {4'b0000, send};
      credit_q <= credit_q + {2'b00, credit} - {2'b00, send};
      room_q <= (count_q + 5'(pushes)) <= 5'(ROOM_LIMIT);
      valid_q <= send;
    end
  end

  logic data_clock;

  rex_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .clk_gated   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_q <= entry_q[read_q];
  end

  assign room = room_q;
  assign empty = (count_q == 5'd0) && !valid_q;
  assign match_valid = valid_q;
  assign match_data = RECORD_WIDTH'(data_q);

endmodule
