// Row norm a = br^2 + Re(x)^2 + Im(x)^2, two register stages
module pimc_rls_norm (
  input  logic        clk,
  input  logic [19:0] br,
  input  logic [19:0] x_re,
  input  logic [19:0] x_im,
  output logic [39:0] norm
);

  localparam int WIDTH = 41;

  logic [2:0][19:0]       value;
  logic [2:0][29:0]       digits;
  logic [2:0][WIDTH-1:0]  rows;

  assign value = {x_im, x_re, br};

  for (genvar lane = 0; lane < 3; lane++) begin : g_square
    pimc_rls_encode #(
      .WIDTH (20)
    ) u_encode (
      .value  (value[lane]),
      .negate (1'b0),
      .digits (digits[lane])
    );
  end

  pimc_rls_product_sum #(
    .COUNT    (3),
    .A_WIDTH  (20),
    .DIGITS   (10),
    .WIDTH    (WIDTH),
    .OUT_ROWS (3)
  ) u_tree (
    .clk    (clk),
    .a      (value),
    .digits (digits),
    .addend ('0),
    .rows   (rows)
  );

  always_ff @(posedge clk) begin
    norm <= 40'(rows[0] + rows[1] + rows[2]);
  end

endmodule
