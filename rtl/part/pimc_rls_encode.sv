// Radix-4 Booth digits {negative, two, one} of a signed multiplier, optionally negated
module pimc_rls_encode #(
  parameter int WIDTH = 16,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic [WIDTH-1:0]    value,
  input  logic                negate,
  output logic [3*DIGITS-1:0] digits
);

  logic [2*DIGITS:0] bits;

  assign bits = {(2 * DIGITS)'($signed(value)), 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] code;

    assign code = bits[2*digit +: 3];
    assign digits[3*digit] = code[1] ^ code[0];
    assign digits[3*digit+1] = (code == 3'b100) | (code == 3'b011);
    assign digits[3*digit+2] = code[2] ^ negate;
  end

endmodule
