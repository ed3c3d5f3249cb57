// Signed multiplier in two register stages: carry-save product, then its sum
module pimc_rls_multiply #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 18
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic [WIDTH-1:0] rows [2];

  pimc_rls_product_sum #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH)
  ) u_tree (
    .clk    (clk),
    .a      ('{a}),
    .b      ('{b}),
    .addend ('{default: '0}),
    .rows   (rows)
  );

  always_ff @(posedge clk) begin
    product <= rows[0] + rows[1];
  end

endmodule
