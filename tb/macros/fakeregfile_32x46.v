// Simulation model of the kit macro fakeregfile_32x46: 1R1W, synchronous read, read-before-write, bit write mask (1 writes)
module fakeregfile_32x46 (
  input              rclk,
  input              ren_in,
  input  [4:0]       raddr_in,
  output reg [45:0]  rdata_out,
  input              wclk,
  input              wen_in,
  input  [4:0]       waddr_in,
  input  [45:0]      wdata_in,
  input  [45:0]      wmask_in
);

  reg [45:0] mem [0:31];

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
