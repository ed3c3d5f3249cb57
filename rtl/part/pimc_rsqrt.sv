// Reciprocal square root of the row norm: table seed and one Newton step. The
// norm enters registered; g leaves from the last adder, unregistered, four
// cycles later, with k = 17 + sh / 2.
module pimc_rsqrt (
  input  logic        clk,
  input  logic [39:0] a,
  output logic [17:0] g,
  output logic [4:0]  k
);

  logic [5:0]         length;
  logic [4:0]         k_0;
  logic [4:0]         k_1;
  logic [4:0]         k_2;
  logic [4:0]         k_3;
  logic [4:0]         k_4;
  logic [39:0]        a_1;
  logic [29:0]        mantissa_2;
  logic [29:0]        mantissa_3;
  logic [18:0]        triple;
  logic [18:0]        cube;
  logic [18:0]        triple_3;
  logic [18:0]        cube_3;
  logic [29:0]        cube_digits;
  logic [1:0][50:0]   rows;
  logic [50:0]        newton;

  // Bit length; the shift sh = 2k - 34 is even
  always_comb begin
    length = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (a[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
  end

  assign k_0 = 5'((length + 6'd5) >> 1);

  always_ff @(posedge clk) begin
    a_1 <= a;
    k_1 <= k_0;
  end

  // Normalize into [2^28, 2^30): m = a * 2^(34 - 2k)
  always_ff @(posedge clk) begin
    mantissa_2 <= 30'({a_1, 30'd0} >> {k_1 - 5'd2, 1'b0});
    k_2 <= k_1;
  end

  // Seed tables
  pimc_rsqrt_table u_table (
    .index  (mantissa_2[29:22]),
    .triple (triple),
    .cube   (cube)
  );

  always_ff @(posedge clk) begin
    mantissa_3 <= mantissa_2;
    triple_3 <= triple;
    cube_3 <= cube;
    k_3 <= k_2;
  end

  // Newton step: 3 G0 2^30 + 2^30 - m G3, rounded at bit 31
  pimc_rls_encode #(
    .WIDTH (20)
  ) u_encode (
    .value  ({1'b0, cube_3}),
    .negate (1'b1),
    .digits (cube_digits)
  );

  pimc_rls_product_sum #(
    .COUNT    (1),
    .A_WIDTH  (31),
    .DIGITS   (10),
    .WIDTH    (51),
    .ADDENDS  (1),
    .OFFSET   (51'(1) << 30)
  ) u_tree (
    .clk    (clk),
    .a      ({1'b0, mantissa_3}),
    .digits (cube_digits),
    .addend ({51'd0, 51'(triple_3) << 30}),
    .rows   (rows)
  );

  always_ff @(posedge clk) begin
    k_4 <= k_3;
  end

  assign newton = rows[0] + rows[1];
  assign g = newton[48:31];
  assign k = k_4;

endmodule
