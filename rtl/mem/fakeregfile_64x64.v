// Behavioural model of the kit's 64x64 register file, with the pins of its
// LEF and Liberty. A read and a write of one address in the same cycle
// return the old word. Bits with a clear mask bit keep their value.
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  output reg  [63:0] rdata_out,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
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
