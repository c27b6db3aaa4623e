// 1R1W context store on the smallest register file macro that holds DEPTH x WIDTH
module rex_context_ram #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 46
) (
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [WIDTH-1:0]         write_mask
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam bit SMALL = (DEPTH <= 32) && (WIDTH <= 46);
  localparam int MACRO_ADDRESS_WIDTH = SMALL ? 5 : 6;
  localparam int MACRO_WIDTH = SMALL ? 46 : 64;

  logic [MACRO_ADDRESS_WIDTH-1:0] macro_read_address;
  logic [MACRO_ADDRESS_WIDTH-1:0] macro_write_address;
  logic [MACRO_WIDTH-1:0]         macro_read_data;
  logic [MACRO_WIDTH-1:0]         macro_write_data;
  logic [MACRO_WIDTH-1:0]         macro_write_mask;

  // Unused address and data bits are tied low, so the spare columns are never written
  always_comb begin
    macro_read_address = '0;
    macro_read_address[ADDRESS_WIDTH-1:0] = read_address;
    macro_write_address = '0;
    macro_write_address[ADDRESS_WIDTH-1:0] = write_address;
    macro_write_data = '0;
    macro_write_data[WIDTH-1:0] = write_data;
    macro_write_mask = '0;
    macro_write_mask[WIDTH-1:0] = write_mask;
  end

  assign read_data = macro_read_data[WIDTH-1:0];

  if (MACRO_WIDTH > WIDTH) begin : g_spare
    logic [MACRO_WIDTH-WIDTH-1:0] unused_read_data;

    assign unused_read_data = macro_read_data[MACRO_WIDTH-1:WIDTH];
  end

  if (SMALL) begin : g_32x46
    fakeregfile_32x46 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (macro_read_address),
      .rdata_out (macro_read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (macro_write_address),
      .wdata_in  (macro_write_data),
      .wmask_in  (macro_write_mask)
    );
  end else begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (macro_read_address),
      .rdata_out (macro_read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (macro_write_address),
      .wdata_in  (macro_write_data),
      .wmask_in  (macro_write_mask)
    );
  end

endmodule
