// Product unit of the boundary path: three lanes of value times Booth digits
// plus a rounding constant, then an adder per lane and a shift-and-clamp stage.
// In the row loop it forms, in different cycles, the row norm (all lanes added
// into lane 0), br, c and s, and cb and sb. In the back-substitution it scales
// the row sum into the tap weight SAT(RND(SAT(RND(value * g, k), 20), 2), 16).
module pimc_rls_scale (
  input  logic                  clk,
  input  logic [2:0][19:0]      value,
  input  logic [2:0][29:0]      digits,
  input  logic                  norm,
  input  logic                  beta,
  input  logic                  scale,
  input  logic [4:0]            k,
  input  logic                  wide,
  output logic [2:0][39:0]      total,
  output logic [2:0][15:0]      result
);

  localparam int WIDTH = 40;

  logic [WIDTH-1:0]           round;
  logic [2:0][1:0][WIDTH-1:0] rows;
  logic [1:0][WIDTH-1:0]      norm_pair;
  logic [1:0][WIDTH-1:0]      first_pair;
  logic                       norm_1;
  logic                       scale_1;
  logic                       scale_2;
  logic [4:0]                 shift_1;
  logic [4:0]                 shift_2;
  logic [2:0][WIDTH-1:0]      total_complement;
  logic [2:0][15:0]           result_complement;

  // The output registers hold the complement, so the flops' inverted outputs
  // drive the ports directly.
  assign total = ~total_complement;
  assign result = ~result_complement;

  // The weight is rounded twice, at k and then by 2. Both roundings fold into
  // one: add 2^(k-1) + 2^(k+1) and shift by k + 2. The 20-bit clamp between
  // them cannot change the 16-bit result.
  always_comb begin
    round = '0;
    if (beta) begin
      round = WIDTH'(32768);
    end
    if (scale) begin
      round = WIDTH'(1) << (k - 5'd1);
      if (wide) begin
        round = round | (WIDTH'(4) << (k - 5'd1));
      end
    end
  end

  // Lane products
  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    pimc_rls_product_sum #(
      .COUNT    (1),
      .A_WIDTH  (20),
      .DIGITS   (10),
      .WIDTH    (WIDTH),
      .ADDENDS  (1)
    ) u_tree (
      .clk    (clk),
      .a      (value[lane]),
      .digits (digits[lane]),
      .addend ({{WIDTH{1'b0}}, round}),
      .rows   (rows[lane])
    );
  end

  // Lane adders, lane 0 also adds the norm
  pimc_rls_compress #(
    .ROWS     (6),
    .OUT_ROWS (2),
    .WIDTH    (WIDTH)
  ) u_norm (
    .rows   (rows),
    .result (norm_pair)
  );

  assign first_pair = norm_1 ? norm_pair : rows[0];

  always_ff @(posedge clk) begin
    norm_1 <= norm;
    total_complement[0] <= ~(first_pair[0] + first_pair[1]);
    total_complement[1] <= ~(rows[1][0] + rows[1][1]);
    total_complement[2] <= ~(rows[2][0] + rows[2][1]);
  end

  // Shift and clamp
  always_ff @(posedge clk) begin
    scale_1 <= scale;
    scale_2 <= scale_1;
    shift_1 <= wide ? k + 5'd2 : k;
    shift_2 <= shift_1;
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_result
    logic signed [WIDTH-1:0] shifted;

    assign shifted = $signed(total[lane]) >>> shift_2;

    always_ff @(posedge clk) begin
      if (scale_2) begin
        if (shifted[WIDTH-1:15] != '0 && shifted[WIDTH-1:15] != '1) begin
          result_complement[lane] <= shifted[WIDTH-1] ? 16'h7fff : 16'h8000;
        end else begin
          result_complement[lane] <= ~shifted[15:0];
        end
      end
    end
  end

endmodule
