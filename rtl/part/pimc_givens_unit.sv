// Complex Givens rotation of a forgotten factor element and its row input, one
// element a cycle. Each of the four outputs is one tree over three Booth products
// and the rounding constant, cut at five rows, and then one adder; the clamp
// follows the sum register.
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

  localparam int WIDTH = 43;
  localparam logic [WIDTH-1:0] HALF = WIDTH'(32768);

  // Output k sums the data words DATA[k] times c, s_re and s_im, negated where NEGATE[k] is set
  localparam logic [2:0] NEGATE [4] = '{3'b000, 3'b100, 3'b010, 3'b110};

  logic signed [23:0] data [4][3];
  logic [WIDTH-1:0]   partial [4][5];
  logic [WIDTH-1:0]   pair [4][2];
  logic [WIDTH-1:0]   total [4];
  logic signed [23:0] result [4];

  assign data[0] = '{element_re, vector_re, vector_im};
  assign data[1] = '{element_im, vector_im, vector_re};
  assign data[2] = '{vector_re, element_re, element_im};
  assign data[3] = '{vector_im, element_im, element_re};

  for (genvar k = 0; k < 4; k++) begin : g_output
    pimc_rls_product_sum #(
      .COUNT    (3),
      .A_WIDTH  (24),
      .B_WIDTH  (18),
      .WIDTH    (WIDTH),
      .OUT_ROWS (5),
      .NEGATE   (NEGATE[k]),
      .OFFSET   (HALF)
    ) u_tree (
      .clk    (clk),
      .a      (data[k]),
      .b      ('{c, s_re, s_im}),
      .addend ('{default: '0}),
      .rows   (partial[k])
    );

    pimc_rls_compress #(
      .ROWS     (5),
      .OUT_ROWS (2),
      .WIDTH    (WIDTH)
    ) u_finish (
      .rows   (partial[k]),
      .result (pair[k])
    );

    always_ff @(posedge clk) begin
      total[k] <= pair[k][0] + pair[k][1];
    end

    // Clamp to 24 bits after the shift by 16
    always_comb begin
      if (total[k][WIDTH-1:39] == '0 || total[k][WIDTH-1:39] == '1) begin
        result[k] = total[k][39:16];
      end else begin
        result[k] = total[k][WIDTH-1] ? -24'sd8388608 : 24'sd8388607;
      end
    end
  end

  assign element_out_re = result[0];
  assign element_out_im = result[1];
  assign vector_out_re = result[2];
  assign vector_out_im = result[3];

endmodule
