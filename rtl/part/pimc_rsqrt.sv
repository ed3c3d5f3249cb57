// Reciprocal square root of the row norm: table seed and one Newton step
module pimc_rsqrt (
  input  logic              clk,
  input  logic [47:0]       a,
  output logic [17:0]       g,
  output logic signed [5:0] sh
);

  logic [5:0]         length;
  logic signed [5:0]  shift_1;
  logic signed [5:0]  shift_2;
  logic signed [5:0]  shift_3;
  logic signed [5:0]  shift_4;
  logic [47:0]        a_1;
  logic [29:0]        mantissa_2;
  logic [29:0]        mantissa_3;
  logic [18:0]        cube;
  logic [18:0]        cube_3;
  logic signed [6:0]  shift_0;
  logic [18:0]        triple;
  logic [18:0]        triple_3;
  logic [18:0]        triple_4;
  logic [18:0]        triple_5;
  logic signed [50:0] product;
  logic [49:0]        newton;

  // Bit length and even shift
  always_comb begin
    length = '0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if (a[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
  end

  assign shift_0 = $signed({1'b0, length}) + $signed({6'd0, length[0]}) - 7'sd30;

  always_ff @(posedge clk) begin
    a_1 <= a;
    shift_1 <= 6'(shift_0);
  end

  // Normalize into [2^28, 2^30)
  always_ff @(posedge clk) begin
    if (shift_1 >= 0) begin
      mantissa_2 <= 30'(a_1 >> shift_1);
    end else begin
      mantissa_2 <= 30'(a_1 << (-shift_1));
    end
    shift_2 <= shift_1;
  end

  // Seed tables
  pimc_rsqrt_table u_table (
    .index  (mantissa_2[29:22]),
    .triple (triple),
    .cube   (cube)
  );

  always_ff @(posedge clk) begin
    mantissa_3 <= mantissa_2;
    cube_3 <= cube;
    triple_3 <= triple;
    shift_3 <= shift_2;
  end

  // Newton step
  pimc_rls_multiply #(
    .A_WIDTH (31),
    .B_WIDTH (20)
  ) u_multiply (
    .clk     (clk),
    .a       ($signed({1'b0, mantissa_3})),
    .b       ($signed({1'b0, cube_3})),
    .product (product)
  );

  always_ff @(posedge clk) begin
    triple_4 <= triple_3;
    triple_5 <= triple_4;
    shift_4 <= shift_3;
    sh <= shift_4;
  end

  assign newton = {1'b0, triple_5, 30'd0} + 50'(1 << 30) - 50'(product);
  assign g = newton[48:31];

endmodule
