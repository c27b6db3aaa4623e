// Simulation model of the kit macro fakeram7_256x32: synchronous read, read-before-write, output held while idle
module fakeram7_256x32 (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [7:0]       addr_in,
  input  [31:0]      wd_in,
  output reg [31:0]  rd_out
);

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
