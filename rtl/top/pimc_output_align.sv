// East output registers: all eight cleaned streams leave in the same cycle.
module pimc_output_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] clean_data,
  input  logic [7:0]   clean_valid,
  output logic [255:0] clean_tdata,
  output logic [7:0]   clean_tvalid
);

  always_ff @(posedge clk) begin
    clean_tdata <= clean_data;
  end

  // The valids clear asynchronously, so all eight are low from the reset's
  // assertion on and none takes a half-applied reset. rst_n is a reset
  // synchronizer's output, which rises at an edge of clk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean_tvalid <= '0;
    end else begin
      clean_tvalid <= clean_valid;
    end
  end

endmodule
