// Complex rotation unit: four sums of three 20 x 16 products each, one element a
// cycle. In the row loop the trees form rj' and v' of one element; in the
// back-substitution trees 0-1 and 2-3 each accumulate one branch's row sum, fed
// back at the second stage. The products are a Booth tree to three rows, then the
// final adder with the rounding constant or the running sum.
module pimc_givens_unit (
  input  logic                    clk,
  input  logic [19:0]             element_re,
  input  logic [19:0]             element_im,
  input  logic [19:0]             vector_re,
  input  logic [19:0]             vector_im,
  input  logic [3:0][2:0][23:0]   digits,
  input  logic [1:0]              accumulate,
  input  logic                    narrow,
  output logic [3:0][39:0]        sum
);

  localparam int WIDTH = 40;

  logic [3:0][2:0][19:0]       data;
  logic [3:0][2:0][WIDTH-1:0]  rows;
  logic [1:0]                  accumulate_q;
  logic                        narrow_q;

  assign data[0] = {vector_im, vector_re, element_re};
  assign data[1] = {vector_re, vector_im, element_im};
  assign data[2] = {element_im, element_re, vector_re};
  assign data[3] = {element_re, element_im, vector_im};

  always_ff @(posedge clk) begin
    accumulate_q <= accumulate;
    narrow_q <= narrow;
  end

  for (genvar k = 0; k < 4; k++) begin : g_tree
    logic [WIDTH-1:0]      start;
    logic [3:0][WIDTH-1:0] pending;
    logic [1:0][WIDTH-1:0] pair;

    pimc_rls_product_sum #(
      .COUNT    (3),
      .A_WIDTH  (20),
      .DIGITS   (8),
      .WIDTH    (WIDTH),
      .OUT_ROWS (3)
    ) u_tree (
      .clk    (clk),
      .a      (data[k]),
      .digits (digits[k]),
      .addend ('0),
      .rows   (rows[k])
    );

    // A new sum starts from its rounding constant
    always_comb begin
      if (accumulate_q[k / 2]) begin
        start = sum[k];
      end else if (narrow_q) begin
        start = WIDTH'(2048);
      end else begin
        start = WIDTH'(8192);
      end
    end

    assign pending = {start, rows[k]};

    pimc_rls_compress #(
      .ROWS     (4),
      .OUT_ROWS (2),
      .WIDTH    (WIDTH)
    ) u_finish (
      .rows   (pending),
      .result (pair)
    );

    always_ff @(posedge clk) begin
      sum[k] <= pair[0] + pair[1];
    end
  end

endmodule
