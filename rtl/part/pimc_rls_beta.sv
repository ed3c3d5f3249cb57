// Three lanes of RND(value * RLS_BETA, 16), 22 bits each: the forgotten diagonal
// br, or cb and sb before their 16-bit clamp
module pimc_rls_beta (
  input  logic                  clk,
  input  logic [26:0]           beta_digits,
  input  logic [2:0][19:0]      value,
  output logic [2:0][21:0]      result
);

  localparam int WIDTH = 38;

  logic [2:0][1:0][WIDTH-1:0] rows;

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [WIDTH-1:0] total;

    pimc_rls_product_sum #(
      .COUNT    (1),
      .A_WIDTH  (20),
      .DIGITS   (9),
      .WIDTH    (WIDTH),
      .OFFSET   (WIDTH'(32768))
    ) u_tree (
      .clk    (clk),
      .a      (value[lane]),
      .digits (beta_digits),
      .addend ('0),
      .rows   (rows[lane])
    );

    assign total = rows[lane][0] + rows[lane][1];

    always_ff @(posedge clk) begin
      result[lane] <= total[37:16];
    end
  end

endmodule
