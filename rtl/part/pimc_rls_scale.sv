// Three lanes of SAT(RND(value * g, k), 16) for c and s, or in wide mode the tap
// weight SAT(RND(SAT(RND(value * g, k), 20), 2), 16) of the back-substitution
module pimc_rls_scale (
  input  logic                  clk,
  input  logic [2:0][19:0]      value,
  input  logic [17:0]           g,
  input  logic [4:0]            k,
  input  logic                  wide,
  output logic [2:0][15:0]      result
);

  localparam int WIDTH = 40;

  logic [29:0]                digits;
  logic [WIDTH-1:0]           round;
  logic [2:0][1:0][WIDTH-1:0] rows;
  logic [2:0][WIDTH-1:0]      total;
  logic [4:0]                 shift_1;
  logic [4:0]                 shift_2;

  pimc_rls_encode #(
    .WIDTH (19)
  ) u_encode (
    .value  ({1'b0, g}),
    .negate (1'b0),
    .digits (digits)
  );

  // The weight is rounded twice, at k and then by 2. Both roundings fold into
  // one: add 2^(k-1) + 2^(k+1) and shift by k + 2. The 20-bit clamp between
  // them cannot change the 16-bit result.
  always_comb begin
    round = WIDTH'(1) << (k - 5'd1);
    if (wide) begin
      round = round | (WIDTH'(4) << (k - 5'd1));
    end
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic signed [WIDTH-1:0] shifted;

    pimc_rls_product_sum #(
      .COUNT    (1),
      .A_WIDTH  (20),
      .DIGITS   (10),
      .WIDTH    (WIDTH),
      .ADDENDS  (1)
    ) u_tree (
      .clk    (clk),
      .a      (value[lane]),
      .digits (digits),
      .addend ({{WIDTH{1'b0}}, round}),
      .rows   (rows[lane])
    );

    always_ff @(posedge clk) begin
      total[lane] <= rows[lane][0] + rows[lane][1];
    end

    assign shifted = $signed(total[lane]) >>> shift_2;

    always_ff @(posedge clk) begin
      if (shifted[WIDTH-1:15] != '0 && shifted[WIDTH-1:15] != '1) begin
        result[lane] <= shifted[WIDTH-1] ? 16'h8000 : 16'h7fff;
      end else begin
        result[lane] <= shifted[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    shift_1 <= wide ? k + 5'd2 : k;
    shift_2 <= shift_1;
  end

endmodule
