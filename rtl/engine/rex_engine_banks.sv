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

  // Priority is kept per phase of the loop and alternates on every collision, so the loser wins its retry
  // two cycles later. The collision is found from the registered requests in the read cycle, which keeps
  // it off the compare cycle; the bank pins only need the per-bank winner.
  logic       phase_q;
  logic [1:0] priority_q;
  logic       read_phase_q;
  logic [7:0] read_request0_q;
  logic [7:0] read_request1_q;
  logic       collision;
  logic       favour;

  assign favour = priority_q[phase_q];
  assign collision = |(read_request0_q & read_request1_q);
  assign lost0 = collision && priority_q[read_phase_q];
  assign lost1 = collision && !priority_q[read_phase_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
      priority_q <= '0;
      read_phase_q <= 1'b0;
      read_request0_q <= '0;
      read_request1_q <= '0;
    end else begin
      phase_q <= !phase_q;
      read_phase_q <= phase_q;
      read_request0_q <= request0;
      read_request1_q <= request1;
      if (collision) begin
        priority_q[read_phase_q] <= !priority_q[read_phase_q];
      end
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_bank
    logic       second;
    logic [7:0] address;

    assign second = request1[n] && (!request0[n] || favour);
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
