// Rotation crossbar: at position s branch b takes delay line (b + s) mod 8, which holds term (b + s) mod 8.
module pimc_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [255:0] line_data,
  output logic [255:0] branch_data,
  output logic [23:0]  branch_term
);

  logic [2:0] position;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      position <= '0;
    end else begin
      position <= position + 3'd1;
    end
  end

  for (genvar branch = 0; branch < 8; branch++) begin : g_branch
    logic [2:0] line;

    assign line = 3'(branch) + position;

    always_ff @(posedge clk) begin
      branch_data[32*branch +: 32] <= line_data[32*line +: 32];
      branch_term[3*branch +: 3] <= line;
    end
  end

endmodule
