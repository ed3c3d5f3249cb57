// Sum of signed products, a constant and up to two addends, in carry-save form.
// Each product is a multiplicand times a multiplier given as Booth digits; every
// digit gives one row, and all rows go through one counter tree down to OUT_ROWS
// rows, which are registered. The caller finishes the sum in the next stage.
module pimc_rls_product_sum #(
  parameter int               COUNT = 1,
  parameter int               A_WIDTH = 20,
  parameter int               DIGITS = 8,
  parameter int               WIDTH = 40,
  parameter int               ADDENDS = 0,
  parameter int               OUT_ROWS = 2,
  parameter logic [WIDTH-1:0] OFFSET = '0
) (
  input  logic                               clk,
  input  logic [COUNT-1:0][A_WIDTH-1:0]      a,
  input  logic [COUNT-1:0][3*DIGITS-1:0]     digits,
  input  logic [1:0][WIDTH-1:0]              addend,
  output logic [OUT_ROWS-1:0][WIDTH-1:0]     rows
);

  localparam int ROWS = COUNT * (DIGITS + 1) + ADDENDS + 1;

  // Each row has its sign bit inverted, and the constant row takes the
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

  localparam logic [WIDTH-1:0] CONSTANT = constant_row();

  logic [ROWS-1:0][WIDTH-1:0]     booth;
  logic [OUT_ROWS-1:0][WIDTH-1:0] reduced;

  // Booth rows
  for (genvar product = 0; product < COUNT; product++) begin : g_product
    logic [A_WIDTH:0] single;
    logic [A_WIDTH:0] double;
    logic [WIDTH-1:0] negative;

    assign single = {a[product][A_WIDTH-1], a[product]};
    assign double = {a[product], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic             one;
      logic             two;
      logic             minus;
      logic [A_WIDTH:0] row;

      assign one = digits[product][3*digit];
      assign two = digits[product][3*digit+1];
      assign minus = digits[product][3*digit+2];
      assign row = (({(A_WIDTH + 1){one}} & single) | ({(A_WIDTH + 1){two}} & double))
                 ^ {(A_WIDTH + 1){minus}};
      assign booth[product * (DIGITS + 1) + digit] = WIDTH'({!row[A_WIDTH], row[A_WIDTH-1:0]}) << (2 * digit);
    end

    // Plus one for every inverted row
    always_comb begin
      negative = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        negative[2*digit] = digits[product][3*digit+2];
      end
    end

    assign booth[product * (DIGITS + 1) + DIGITS] = negative;
  end

  for (genvar index = 0; index < ADDENDS; index++) begin : g_addend
    assign booth[COUNT * (DIGITS + 1) + index] = addend[index];
  end

  assign booth[ROWS-1] = CONSTANT;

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
