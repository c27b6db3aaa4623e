// Simulation model of the kit macro fakeregfile_64x64: 1R1W, synchronous read, read-before-write, bit write mask (1 writes)
module fakeregfile_64x64 (
  input              rclk,
  input              ren_in,
  input  [5:0]       raddr_in,
  output reg [63:0]  rdata_out,
  input              wclk,
  input              wen_in,
  input  [5:0]       waddr_in,
  input  [63:0]      wdata_in,
  input  [63:0]      wmask_in
);

  reg [63:0] mem [0:63];

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
