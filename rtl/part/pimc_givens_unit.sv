// Complex rotation unit: four sums of three 20 x 16 products each, one element a
// cycle, three register stages. In the row loop the trees form rj' and v' of one
// element; in the back-substitution trees 0-1 and 2-3 each accumulate one
// branch's row sum. The products are a Booth tree to four rows, then a short
// carry-save stage that adds the rounding constant or keeps the running sum, then
// the final adder.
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
  logic [3:0][1:0][WIDTH-1:0]  carry_save;
  logic [1:0]                  accumulate_q;
  logic                        narrow_q;
  logic [3:0][WIDTH-1:12]      sum_complement;

  // The sum registers hold the complement, so the flops' inverted outputs
  // drive the ports directly.
  assign sum = ~sum_complement;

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
    logic [1:0][WIDTH-1:0] feedback;
    logic [5:0][WIDTH-1:0] pending;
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
        feedback = carry_save[k];
      end else if (narrow_q) begin
        feedback = {WIDTH'(0), WIDTH'(2048)};
      end else begin
        feedback = {WIDTH'(0), WIDTH'(8192)};
      end
    end

    logic [WIDTH-1:0]      total;

    assign pending = {feedback, rows[k]};

    pimc_rls_compress #(
      .ROWS     (6),
      .OUT_ROWS (2),
      .WIDTH    (WIDTH)
    ) u_finish (
      .rows   (pending),
      .result (pair)
    );

    // Bits below 12 only carry into the bits the engine uses
    assign total = carry_save[k][0] + carry_save[k][1];

    always_ff @(posedge clk) begin
      carry_save[k] <= pair;
      sum_complement[k] <= ~total[WIDTH-1:12];
    end
  end

endmodule
