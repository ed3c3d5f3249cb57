// Basis generator. A transmit sample taken at a slot enters the pipeline one
// term per cycle, term 0 first, in the eight cycles after the take. Every
// term passes three complex multiplies (u_a * u_b, then times conj(u_c), then
// times C + jS from the NCO). Each multiply reduces its Booth rows to carry
// and sum in one stage, adds the upper bits and the carry out of the
// rounded-off bits in the next, and finishes the carry and saturates in the
// third, so term t leaves 10 cycles after it entered.
module pimc_basis_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         take,
  input  logic         run,
  input  logic [31:0]  nco_increment,
  input  logic [127:0] sample,
  output logic [31:0]  basis_data,
  output logic [2:0]   basis_term,
  output logic         basis_valid
);

  localparam int LATENCY = 10;
  localparam int WIDTH = 33;

  typedef logic [WIDTH-1:0] row_t;
  typedef logic [17:0][WIDTH-1:0] rows_t;
  typedef logic [8:0][WIDTH-1:0] product_rows_t;

  // Radix-4 digits of one 16-bit value, as one, two and negative flags
  typedef struct packed {
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] negative;
  } digits_t;

  function automatic digits_t booth_digits(input logic [15:0] value);
    logic [16:0] extended;
    logic [2:0]  group;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  negative;
    extended = {value, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      group = extended[2*digit +: 3];
      one[digit] = group[1] ^ group[0];
      two[digit] = group == 3'b011 || group == 3'b100;
      negative[digit] = group[2];
    end
    return {one, two, negative};
  endfunction

  // Both sign corrections of a complex product and half of the rounding half
  // of RND(x, 15). The other 2^13 goes into the second product's sign row,
  // because bit 14 of either sign row is taken by the last digit's sign.
  function automatic row_t correction();
    row_t sum;
    sum = row_t'(1) << 13;
    for (int digit = 0; digit < 8; digit++) begin
      sum -= row_t'(2) << (16 + 2*digit);
    end
    return sum;
  endfunction

  localparam row_t CORRECTION = correction();
  localparam row_t ROUND_HALF = row_t'(1) << 13;

  // Rows of a * d, negated when flip is set, and a last row with the digit
  // signs over the given constant. The top bit of each row is inverted and
  // the correction takes back the sign extension, so every row stays 17 bits
  // wide.
  function automatic product_rows_t booth_rows(input logic [15:0] a, input digits_t d, input logic flip,
                                               input row_t constant);
    product_rows_t rows;
    row_t          row;
    row_t          signs;
    logic [7:0]    one;
    logic [7:0]    two;
    logic [7:0]    negative;
    logic [16:0]   magnitude;
    logic [16:0]   value;
    logic          invert;
    {one, two, negative} = d;
    signs = constant;
    for (int digit = 0; digit < 8; digit++) begin
      invert = negative[digit] ^ flip;
      magnitude = ({17{one[digit]}} & {a[15], a}) | ({17{two[digit]}} & {a, 1'b0});
      value = invert ? ~magnitude : magnitude;
      row = '0;
      row[2*digit +: 17] = {~value[16], value[15:0]};
      rows[digit] = row;
      signs[2*digit] = invert;
    end
    rows[8] = signs;
    return rows;
  endfunction

  // Rows to carry and sum, three into two per level
  function automatic logic [2*WIDTH-1:0] reduce(input rows_t rows);
    rows_t level;
    rows_t next_level;
    int    count;
    int    next_count;
    level = rows;
    count = 18;
    while (count > 2) begin
      next_level = '0;
      next_count = 0;
      for (int row = 0; row + 2 < count; row += 3) begin
        next_level[next_count] = level[row] ^ level[row+1] ^ level[row+2];
        next_level[next_count+1] = ((level[row] & level[row+1]) | (level[row] & level[row+2])
                                    | (level[row+1] & level[row+2])) << 1;
        next_count += 2;
      end
      for (int row = count - count % 3; row < count; row++) begin
        next_level[next_count] = level[row];
        next_count++;
      end
      level = next_level;
      count = next_count;
    end
    return {level[1], level[0]};
  endfunction

  logic               active;
  logic [2:0]         position;
  logic [1:0]         index_a;
  logic [1:0]         index_b;
  logic [1:0]         index_c;
  logic [31:0]        operand_a;
  digits_t            operand_b_re;
  digits_t            operand_b_im;
  logic [31:0]        conj_operand [3];
  digits_t            conj_re;
  digits_t            conj_im;
  logic [15:0]        cosine_value;
  logic [15:0]        sine_value;
  digits_t            cosine;
  digits_t            sine;
  logic [31:0]        multiplicand [3];
  digits_t            multiplier_re [3];
  digits_t            multiplier_im [3];
  logic [31:0]        product [3];
  logic [LATENCY-1:0] valid_pipe;

  // Term sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= '0;
    end else if (take) begin
      active <= 1'b1;
      position <= '0;
    end else if (active) begin
      active <= position != 3'd7;
      position <= position + 3'd1;
    end
  end

  // Streams of the term: (t, t, t) for t < 4, else (t, t+1, t+2) mod 4
  assign index_a = position[1:0];
  assign index_b = position[1:0] + {1'b0, position[2]};
  assign index_c = position[1:0] + {position[2], 1'b0};

  // Operands, the multipliers as Booth digits
  always_ff @(posedge clk) begin
    operand_a <= sample[32*index_a +: 32];
    operand_b_re <= booth_digits(sample[32*index_b +: 16]);
    operand_b_im <= booth_digits(sample[32*index_b + 16 +: 16]);
    conj_operand[0] <= sample[32*index_c +: 32];
    conj_operand[1] <= conj_operand[0];
    conj_operand[2] <= conj_operand[1];
    conj_re <= booth_digits(conj_operand[2][15:0]);
    conj_im <= booth_digits(conj_operand[2][31:16]);
  end

  pimc_nco u_nco (
    .clk       (clk),
    .rst_n     (rst_n),
    .run       (run),
    .increment (nco_increment),
    .position  (position),
    .cosine    (cosine_value),
    .sine      (sine_value)
  );

  // C and S are held for the eight terms of a sample
  always_ff @(posedge clk) begin
    if (position == 3'd6) begin
      cosine <= booth_digits(cosine_value);
      sine <= booth_digits(sine_value);
    end
  end

  // Complex multiplies
  // Unit 1 takes conj(u_c) by adding pi * ci into the real part and taking
  // pr * ci off the imaginary part, with the digits of u_c as they are.
  assign multiplicand[0] = operand_a;
  assign multiplier_re[0] = operand_b_re;
  assign multiplier_im[0] = operand_b_im;
  assign multiplicand[1] = product[0];
  assign multiplier_re[1] = conj_re;
  assign multiplier_im[1] = conj_im;
  assign multiplicand[2] = product[1];
  assign multiplier_re[2] = cosine;
  assign multiplier_im[2] = sine;

  for (genvar unit = 0; unit < 3; unit++) begin : g_multiply
    localparam logic CONJUGATE = unit == 1;

    rows_t              rows_re;
    rows_t              rows_im;
    row_t               sum_re;
    row_t               carry_re;
    row_t               sum_im;
    row_t               carry_im;
    logic        [17:0] upper_re;
    logic        [17:0] upper_im;
    logic               round_carry_re;
    logic               round_carry_im;
    logic        [17:0] rounded_re;
    logic        [17:0] rounded_im;
    logic        [15:0] saturated_re;
    logic        [15:0] saturated_im;

    assign rows_re = {booth_rows(multiplicand[unit][31:16], multiplier_im[unit], !CONJUGATE, ROUND_HALF),
                      booth_rows(multiplicand[unit][15:0], multiplier_re[unit], 1'b0, CORRECTION)};
    assign rows_im = {booth_rows(multiplicand[unit][31:16], multiplier_re[unit], 1'b0, ROUND_HALF),
                      booth_rows(multiplicand[unit][15:0], multiplier_im[unit], CONJUGATE, CORRECTION)};

    // Carry and sum rows
    always_ff @(posedge clk) begin
      {carry_re, sum_re} <= reduce(rows_re);
      {carry_im, sum_im} <= reduce(rows_im);
    end

    // Upper bits and the carry out of the 15 bits rounded off
    always_ff @(posedge clk) begin
      upper_re <= sum_re[32:15] + carry_re[32:15];
      upper_im <= sum_im[32:15] + carry_im[32:15];
      round_carry_re <= ({1'b0, sum_re[14:0]} + {1'b0, carry_re[14:0]}) >> 15;
      round_carry_im <= ({1'b0, sum_im[14:0]} + {1'b0, carry_im[14:0]}) >> 15;
    end

    // Saturation to 16 bits
    assign rounded_re = upper_re + 18'(round_carry_re);
    assign rounded_im = upper_im + 18'(round_carry_im);

    always_comb begin
      if (rounded_re[17:15] == 3'b000 || rounded_re[17:15] == 3'b111) begin
        saturated_re = rounded_re[15:0];
      end else begin
        saturated_re = {rounded_re[17], {15{~rounded_re[17]}}};
      end
      if (rounded_im[17:15] == 3'b000 || rounded_im[17:15] == 3'b111) begin
        saturated_im = rounded_im[15:0];
      end else begin
        saturated_im = {rounded_im[17], {15{~rounded_im[17]}}};
      end
    end

    // The last unit holds the complement: the library flop has only an
    // inverted output, so the port is then driven without an inverter.
    if (unit == 2) begin : g_output
      logic [31:0] product_complement;

      always_ff @(posedge clk) begin
        product_complement <= ~{saturated_im, saturated_re};
      end

      assign product[unit] = ~product_complement;
    end else begin : g_internal
      logic [31:0] product_value;

      always_ff @(posedge clk) begin
        product_value <= {saturated_im, saturated_re};
      end

      assign product[unit] = product_value;
    end
  end

  // Output term numbering
  // Terms leave in complete groups of eight, so a counter of valid outputs
  // gives the term without carrying it down the pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      basis_term <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], active};
      if (basis_valid) begin
        basis_term <= basis_term + 3'd1;
      end
    end
  end

  assign basis_valid = valid_pipe[LATENCY-1];
  assign basis_data = product[2];

endmodule
