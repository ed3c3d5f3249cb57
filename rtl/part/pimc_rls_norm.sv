// Row norm a = br^2 + Re(x)^2 + Im(x)^2, two register stages. Each value comes
// with its own Booth digits, registered with it.
module pimc_rls_norm (
  input  logic             clk,
  input  logic [19:0]      br,
  input  logic [19:0]      x_re,
  input  logic [19:0]      x_im,
  input  logic [2:0][29:0] digits,
  output logic [39:0]      norm
);

  localparam int WIDTH = 41;

  logic [2:0][19:0]       value;
  logic [2:0][WIDTH-1:0]  rows;

  assign value = {x_im, x_re, br};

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
