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

  logic [4:0]         shift_1;
  logic [4:0]         shift_2;
  logic [2:0]         valid;
  logic [2:0]         narrow_line;
  logic signed [42:0] product [3];
  logic signed [42:0] shifted [3];
  logic signed [42:0] rounded [3];

  // Multiply
  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    pimc_rls_multiply #(
      .A_WIDTH (24),
      .B_WIDTH (19)
    ) u_multiply (
      .clk     (clk),
      .a       (value[lane]),
      .b       ($signed({1'b0, g})),
      .product (product[lane])
    );
  end

  // Control line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], start};
    end
  end

  always_ff @(posedge clk) begin
    shift_1 <= 5'(6'sd14 + (sh >>> 1));
    shift_2 <= shift_1;
    narrow_line <= {narrow_line[1:0], narrow};
  end

  // Round in two steps: shift by k - 1, then add one and drop a bit
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      shifted[lane] <= product[lane] >>> shift_2;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      rounded[lane] = (shifted[lane] + 43'sd1) >>> 1;
    end
  end

  // Saturate and hold
  always_ff @(posedge clk) begin
    if (valid[2]) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (narrow_line[2]) begin
          if (rounded[lane] > 43'sd131071) begin
            result[lane] <= 24'sd131071;
          end else if (rounded[lane] < -43'sd131072) begin
            result[lane] <= -24'sd131072;
          end else begin
            result[lane] <= 24'(rounded[lane]);
          end
        end else begin
          if (rounded[lane] > 43'sd8388607) begin
            result[lane] <= 24'sd8388607;
          end else if (rounded[lane] < -43'sd8388608) begin
            result[lane] <= -24'sd8388608;
          end else begin
            result[lane] <= 24'(rounded[lane]);
          end
        end
      end
    end
  end

endmodule
