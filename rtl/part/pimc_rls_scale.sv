// Three lanes of SAT(RND(value * g, 15 + sh / 2), 18 or 24) for c, s and w
module pimc_rls_scale (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               narrow,
  input  logic signed [23:0] value [3],
  input  logic        [17:0] g,
  input  logic signed [5:0]  sh,
  output logic signed [23:0] result [3]
);

  localparam int WIDTH = 43;

  logic [4:0]       round_bit;
  logic [4:0]       shift_1;
  logic [4:0]       shift_2;
  logic [1:0]       valid;
  logic [1:0]       narrow_line;
  logic [WIDTH-1:0] rows [3][2];
  logic [WIDTH-1:0] total [3];

  // The rounding constant 2^(k-1) enters the product tree
  assign round_bit = 5'(6'sd14 + (sh >>> 1));

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    pimc_rls_product_sum #(
      .A_WIDTH (24),
      .B_WIDTH (19),
      .WIDTH   (WIDTH),
      .ADDENDS (1)
    ) u_tree (
      .clk    (clk),
      .a      ('{value[lane]}),
      .b      ('{$signed({1'b0, g})}),
      .addend ('{WIDTH'(1) << round_bit, '0}),
      .rows   (rows[lane])
    );

    always_ff @(posedge clk) begin
      total[lane] <= rows[lane][0] + rows[lane][1];
    end
  end

  // Control line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[0], start};
    end
  end

  always_ff @(posedge clk) begin
    shift_1 <= round_bit + 5'd1;
    shift_2 <= shift_1;
    narrow_line <= {narrow_line[0], narrow};
  end

  // Shift, clamp and hold
  always_ff @(posedge clk) begin
    if (valid[1]) begin
      for (int lane = 0; lane < 3; lane++) begin
        logic signed [WIDTH-1:0] shifted;
        shifted = $signed(total[lane]) >>> shift_2;
        if (narrow_line[1]) begin
          if (shifted[WIDTH-1:17] == '0 || shifted[WIDTH-1:17] == '1) begin
            result[lane] <= 24'($signed(shifted[17:0]));
          end else begin
            result[lane] <= shifted[WIDTH-1] ? -24'sd131072 : 24'sd131071;
          end
        end else begin
          if (shifted[WIDTH-1:23] == '0 || shifted[WIDTH-1:23] == '1) begin
            result[lane] <= shifted[23:0];
          end else begin
            result[lane] <= shifted[WIDTH-1] ? -24'sd8388608 : 24'sd8388607;
          end
        end
      end
    end
  end

endmodule
