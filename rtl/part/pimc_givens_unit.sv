// Complex rotation unit: four sums of three 20 x 16 products each, one element a
// cycle, two register stages. In the row loop the trees form rj' and v' of one
// element; in the back-substitution trees 0-1 and 2-3 each accumulate one
// branch's row sum. The products are a Booth tree to four rows, then the second
// stage adds them to the rounding constant or to the running sum.
module pimc_givens_unit (
  input  logic                    clk,
  input  logic [19:0]             element_re,
  input  logic [19:0]             element_im,
  input  logic [19:0]             vector_re,
  input  logic [19:0]             vector_im,
  input  logic [1:0][2:0][23:0]   digits,
  input  logic [1:0]              accumulate,
  input  logic                    narrow,
  output logic [3:0][39:12]       sum
);

  localparam int WIDTH = 40;

  logic [3:0][2:0][19:0]       data;
  logic [3:0][2:0][23:0]       tree_digits;
  logic [23:0]                 sign_flip;
  logic [3:0][3:0][WIDTH-1:0]  rows;
  logic [1:0]                  accumulate_q;
  logic                        narrow_q;
  logic [3:0][WIDTH-1:0]       sum_complement;

  // The sum registers hold the complement, so the flops' inverted outputs
  // drive the ports directly. Bits below 12 only feed the running sum.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sum[k] = ~sum_complement[k][WIDTH-1:12];
    end
  end

  assign data[0] = {vector_im, vector_re, element_re};
  assign data[1] = {vector_re, vector_im, element_im};
  assign data[2] = {element_im, element_re, vector_re};
  assign data[3] = {element_re, element_im, vector_im};

  // The second tree of each pair takes slot 2 negated: flipping the sign bit of
  // every digit negates it exactly, zero digits included.
  always_comb begin
    sign_flip = '0;
    for (int digit = 0; digit < 8; digit++) begin
      sign_flip[3 * digit + 2] = 1'b1;
    end
    for (int pair = 0; pair < 2; pair++) begin
      tree_digits[2 * pair] = digits[pair];
      tree_digits[2 * pair + 1] = {digits[pair][2] ^ sign_flip, digits[pair][1:0]};
    end
  end

  always_ff @(posedge clk) begin
    accumulate_q <= accumulate;
    narrow_q <= narrow;
  end

  for (genvar k = 0; k < 4; k++) begin : g_tree
    logic [WIDTH-1:0]      feedback;
    logic [4:0][WIDTH-1:0] pending;
    logic [1:0][WIDTH-1:0] pair;

    pimc_rls_product_sum #(
      .COUNT    (3),
      .A_WIDTH  (20),
      .DIGITS   (8),
      .WIDTH    (WIDTH),
      .OUT_ROWS (4)
    ) u_tree (
      .clk    (clk),
      .a      (data[k]),
      .digits (tree_digits[k]),
      .addend ('0),
      .rows   (rows[k])
    );

    // A new sum starts from its rounding constant
    always_comb begin
      if (accumulate_q[k / 2]) begin
        feedback = ~sum_complement[k];
      end else if (narrow_q) begin
        feedback = WIDTH'(2048);
      end else begin
        feedback = WIDTH'(8192);
      end
    end

    assign pending = {feedback, rows[k]};

    pimc_rls_compress #(
      .ROWS     (5),
      .OUT_ROWS (2),
      .WIDTH    (WIDTH)
    ) u_finish (
      .rows   (pending),
      .result (pair)
    );

    always_ff @(posedge clk) begin
      sum_complement[k] <= ~(pair[0] + pair[1]);
    end
  end

endmodule
