// Basis generator. A transmit sample taken at a slot enters the pipeline one
// term per cycle, term 0 first, in the eight cycles after the take. Every
// term passes three complex multiplies (u_a * u_b, then times conj(u_c), then
// times C + jS from the NCO), each as partial products, a rounded sum and a
// saturation stage, so term t leaves 10 cycles after it entered.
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

  logic        active;
  logic [2:0]  position;
  logic [1:0]  index_a;
  logic [1:0]  index_b;
  logic [1:0]  index_c;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] conj_operand [4];
  logic [15:0] cosine;
  logic [15:0] sine;
  logic [31:0] multiplicand [3];
  logic [31:0] multiplier [3];
  logic [31:0] product [3];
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

  always_ff @(posedge clk) begin
    operand_a <= sample[32*index_a +: 32];
    operand_b <= sample[32*index_b +: 32];
    conj_operand[0] <= sample[32*index_c +: 32];
    conj_operand[1] <= conj_operand[0];
    conj_operand[2] <= conj_operand[1];
    conj_operand[3] <= conj_operand[2];
  end

  pimc_nco u_nco (
    .clk       (clk),
    .rst_n     (rst_n),
    .run       (run),
    .increment (nco_increment),
    .position  (position),
    .cosine    (cosine),
    .sine      (sine)
  );

  // Complex multiplies
  assign multiplicand[0] = operand_a;
  assign multiplier[0] = operand_b;
  assign multiplicand[1] = product[0];
  assign multiplier[1] = conj_operand[3];
  assign multiplicand[2] = product[1];
  assign multiplier[2] = {sine, cosine};

  for (genvar unit = 0; unit < 3; unit++) begin : g_multiply
    logic signed [15:0] x_re;
    logic signed [15:0] x_im;
    logic        [15:0] y_re;
    logic        [15:0] y_im;
    logic signed [24:0] rr_low;
    logic signed [24:0] ii_low;
    logic signed [24:0] ri_low;
    logic signed [24:0] ir_low;
    logic signed [23:0] rr_high;
    logic signed [23:0] ii_high;
    logic signed [23:0] ri_high;
    logic signed [23:0] ir_high;
    logic signed [33:0] rr;
    logic signed [33:0] ii;
    logic signed [33:0] ri;
    logic signed [33:0] ir;
    logic signed [18:0] re_sum;
    logic signed [18:0] im_sum;
    logic signed [18:0] re_round;
    logic signed [18:0] im_round;
    logic        [15:0] re_sat;
    logic        [15:0] im_sat;

    assign x_re = multiplicand[unit][15:0];
    assign x_im = multiplicand[unit][31:16];
    assign y_re = multiplier[unit][15:0];
    assign y_im = multiplier[unit][31:16];

    // Partial products on the low and high bytes of y
    always_ff @(posedge clk) begin
      rr_low <= x_re * $signed({1'b0, y_re[7:0]});
      ii_low <= x_im * $signed({1'b0, y_im[7:0]});
      ri_low <= x_re * $signed({1'b0, y_im[7:0]});
      ir_low <= x_im * $signed({1'b0, y_re[7:0]});
      rr_high <= x_re * $signed(y_re[15:8]);
      ii_high <= x_im * $signed(y_im[15:8]);
      ri_high <= x_re * $signed(y_im[15:8]);
      ir_high <= x_im * $signed(y_re[15:8]);
    end

    // Exact sums, rounded by 15 bits
    assign rr = {{2{rr_high[23]}}, rr_high, 8'd0} + {{9{rr_low[24]}}, rr_low};
    assign ii = {{2{ii_high[23]}}, ii_high, 8'd0} + {{9{ii_low[24]}}, ii_low};
    assign ri = {{2{ri_high[23]}}, ri_high, 8'd0} + {{9{ri_low[24]}}, ri_low};
    assign ir = {{2{ir_high[23]}}, ir_high, 8'd0} + {{9{ir_low[24]}}, ir_low};

    if (unit == 1) begin : g_conj
      assign re_sum = 19'((rr + ii + 34'sd16384) >>> 15);
      assign im_sum = 19'((ir - ri + 34'sd16384) >>> 15);
    end else begin : g_plain
      assign re_sum = 19'((rr - ii + 34'sd16384) >>> 15);
      assign im_sum = 19'((ri + ir + 34'sd16384) >>> 15);
    end

    always_ff @(posedge clk) begin
      re_round <= re_sum;
      im_round <= im_sum;
    end

    // Saturation to 16 bits
    always_comb begin
      if (re_round[18:15] == 4'b0000 || re_round[18:15] == 4'b1111) begin
        re_sat = re_round[15:0];
      end else begin
        re_sat = {re_round[18], {15{~re_round[18]}}};
      end
      if (im_round[18:15] == 4'b0000 || im_round[18:15] == 4'b1111) begin
        im_sat = im_round[15:0];
      end else begin
        im_sat = {im_round[18], {15{~im_round[18]}}};
      end
    end

    always_ff @(posedge clk) begin
      product[unit] <= {im_sat, re_sat};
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
