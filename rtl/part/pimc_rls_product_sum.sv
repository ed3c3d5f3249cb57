// Sum of signed products, a constant and up to two addends, kept in carry-save
// form. Every product contributes radix-4 Booth rows of b, and all rows go
// through one counter tree down to OUT_ROWS rows, which are registered. The
// caller finishes the sum in the next stage, so a sum of products with its
// rounding constant costs one carry-propagate adder.
module pimc_rls_product_sum #(
  parameter int                COUNT = 1,
  parameter int                A_WIDTH = 24,
  parameter int                B_WIDTH = 18,
  parameter int                WIDTH = A_WIDTH + B_WIDTH,
  parameter int                ADDENDS = 0,
  parameter int                OUT_ROWS = 2,
  parameter logic [COUNT-1:0]  NEGATE = '0,
  parameter logic [WIDTH-1:0]  OFFSET = '0
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a [COUNT],
  input  logic signed [B_WIDTH-1:0] b [COUNT],
  input  logic        [WIDTH-1:0]   addend [2],
  output logic        [WIDTH-1:0]   rows [OUT_ROWS]
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = COUNT * (DIGITS + 1) + ADDENDS + 1;

  // Each row sign is inverted in place, and the constant row takes the
  // matching -2^position for every row.
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] total;
    total = OFFSET;
    for (int product = 0; product < COUNT; product++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        if (2 * digit + A_WIDTH < WIDTH) begin
          total = total - (WIDTH'(1) << (2 * digit + A_WIDTH));
        end
      end
    end
    return total;
  endfunction

  logic [WIDTH-1:0] booth [ROWS];
  logic [WIDTH-1:0] reduced [OUT_ROWS];

  // Booth rows
  for (genvar product = 0; product < COUNT; product++) begin : g_product
    logic [2*DIGITS:0] digits;
    logic [DIGITS-1:0] negative;

    assign digits = {(2 * DIGITS)'(b[product]), 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [2:0]       code;
      logic             one;
      logic             two;
      logic [A_WIDTH:0] magnitude;
      logic [A_WIDTH:0] row;

      assign code = digits[2*digit +: 3];
      assign one = code[1] ^ code[0];
      assign two = (code == 3'b100) | (code == 3'b011);
      assign negative[digit] = code[2] ^ NEGATE[product];
      assign magnitude = ({(A_WIDTH + 1){one}} & {a[product][A_WIDTH-1], a[product]})
                       | ({(A_WIDTH + 1){two}} & {a[product], 1'b0});
      assign row = magnitude ^ {(A_WIDTH + 1){negative[digit]}};
      assign booth[product * (DIGITS + 1) + digit] = WIDTH'({!row[A_WIDTH], row[A_WIDTH-1:0]}) << (2 * digit);
    end

    // Plus one for every inverted row
    always_comb begin
      booth[product * (DIGITS + 1) + DIGITS] = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        booth[product * (DIGITS + 1) + DIGITS][2 * digit] = negative[digit];
      end
    end
  end

  for (genvar index = 0; index < ADDENDS; index++) begin : g_addend
    assign booth[COUNT * (DIGITS + 1) + index] = addend[index];
  end

  assign booth[ROWS-1] = constant_row();

  // Counter tree
  pimc_rls_compress #(
    .ROWS     (ROWS),
    .OUT_ROWS (OUT_ROWS),
    .WIDTH    (WIDTH)
  ) u_compress (
    .rows   (booth),
    .result (reduced)
  );

  always_ff @(posedge clk) begin
    rows <= reduced;
  end

endmodule
