// Complex Givens rotation of a forgotten factor element and its row input, one element a cycle
module pimc_givens_unit (
  input  logic               clk,
  input  logic signed [17:0] c,
  input  logic signed [17:0] s_re,
  input  logic signed [17:0] s_im,
  input  logic signed [23:0] element_re,
  input  logic signed [23:0] element_im,
  input  logic signed [23:0] vector_re,
  input  logic signed [23:0] vector_im,
  output logic signed [23:0] element_out_re,
  output logic signed [23:0] element_out_im,
  output logic signed [23:0] vector_out_re,
  output logic signed [23:0] vector_out_im
);

  localparam logic signed [43:0] HALF = 44'sd32768;

  logic signed [23:0] data [4];
  logic signed [17:0] coefficient [3];
  logic signed [41:0] product [3][4];
  logic signed [43:0] sum [4];

  assign data = '{element_re, element_im, vector_re, vector_im};
  assign coefficient = '{c, s_re, s_im};

  // Products of every coefficient with every data word
  for (genvar i = 0; i < 3; i++) begin : g_coefficient
    for (genvar j = 0; j < 4; j++) begin : g_data
      pimc_rls_multiply #(
        .A_WIDTH (24),
        .B_WIDTH (18)
      ) u_multiply (
        .clk     (clk),
        .a       (data[j]),
        .b       (coefficient[i]),
        .product (product[i][j])
      );
    end
  end

  // Sums with the rounding constant
  always_ff @(posedge clk) begin
    sum[0] <= 44'(product[0][0]) + 44'(product[1][2]) + 44'(product[2][3]) + HALF;
    sum[1] <= 44'(product[0][1]) + 44'(product[1][3]) - 44'(product[2][2]) + HALF;
    sum[2] <= 44'(product[0][2]) - 44'(product[1][0]) + 44'(product[2][1]) + HALF;
    sum[3] <= 44'(product[0][3]) - 44'(product[1][1]) - 44'(product[2][0]) + HALF;
  end

  // Saturate
  function automatic logic signed [23:0] saturate(input logic signed [43:0] value);
    logic signed [27:0] shifted;
    shifted = 28'(value >>> 16);
    if (shifted > 28'sd8388607) begin
      return 24'sd8388607;
    end else if (shifted < -28'sd8388608) begin
      return -24'sd8388608;
    end
    return 24'(shifted);
  endfunction

  assign element_out_re = saturate(sum[0]);
  assign element_out_im = saturate(sum[1]);
  assign vector_out_re = saturate(sum[2]);
  assign vector_out_im = saturate(sum[3]);

endmodule
