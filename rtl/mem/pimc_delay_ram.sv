// Delay-line memory: one basis term, 256 samples in 128 words of two.
module pimc_delay_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic        write_half,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] mask;
  logic [63:0] data;

  assign mask = write_half ? {32'hffffffff, 32'h0} : {32'h0, 32'hffffffff};
  assign data = {write_data, write_data};

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (data),
    .wmask_in  (mask)
  );

endmodule
