// Transition banks and their arbitration between the two read ports
module rex_engine_banks (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      request0,
  input  logic [7:0]      address0,
  input  logic [7:0]      request1,
  input  logic [7:0]      address1,
  input  logic            write,
  input  logic [63:0]     write_data,
  output logic            lost0,
  output logic            lost1,
  output logic [7:0][63:0] read_data
);

  // Priority alternates on every collision, so the loser of one wins its retry
  logic priority_q;
  logic collision;

  assign collision = |(request0 & request1);
  assign lost0 = collision && priority_q;
  assign lost1 = collision && !priority_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= 1'b0;
    end else if (collision) begin
      priority_q <= !priority_q;
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_bank
    logic       second;
    logic [7:0] address;

    assign second = request1[n] && (!request0[n] || priority_q);
    assign address = second ? address1 : address0;

    rex_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (request0[n] || request1[n]),
      .write      (write && request0[n]),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[n])
    );
  end

endmodule
