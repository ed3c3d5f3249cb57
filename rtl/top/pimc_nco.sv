// NCO: one phase per transmit sample, C and S from the quarter-wave table, given as radix-4 Booth digits.
module pimc_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [31:0] increment,
  input  logic [2:0]  position,
  output logic [23:0] cosine,
  output logic [23:0] sine
);

  // One, two and negative flags of the eight digits, in that order from the top
  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] extended;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  negative;
    extended = {value, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      logic [2:0] group;
      group = extended[2*digit +: 3];
      one[digit] = group[1] ^ group[0];
      two[digit] = group == 3'b011 || group == 3'b100;
      negative[digit] = group[2];
    end
    return {one, two, negative};
  endfunction

  logic [31:0] phase;
  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [8:0]  sine_address;
  logic [8:0]  cosine_address;
  logic [8:0]  address;
  logic [14:0] magnitude;
  logic [14:0] table_value;
  logic [14:0] sine_magnitude;
  logic [15:0] sine_value;
  logic [15:0] cosine_value;

  // Phase of the sample in the pipeline
  // The phase stays zero until the release, so transmit sample 0 uses phase 0.
  // It steps after the last term of a sample has read its quadrant.
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      phase <= '0;
    end else if (position == 3'd7) begin
      phase <= phase + increment;
    end
  end

  assign quadrant = phase[31:30];
  assign offset = phase[29:22];
  assign sine_address = quadrant[0] ? 9'd256 - {1'b0, offset} : {1'b0, offset};
  assign cosine_address = quadrant[0] ? {1'b0, offset} : 9'd256 - {1'b0, offset};

  // Table lookups, sine then cosine
  pimc_nco_table u_table (
    .address   (address),
    .magnitude (table_value)
  );

  always_ff @(posedge clk) begin
    address <= position == 3'd3 ? sine_address : cosine_address;
    magnitude <= table_value;
  end

  always_ff @(posedge clk) begin
    if (position == 3'd5) begin
      sine_magnitude <= magnitude;
    end
  end

  // Signed values, held as digits for the eight terms of a sample
  assign sine_value = quadrant[1] ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
  assign cosine_value = quadrant[1] ^ quadrant[0] ? -{1'b0, magnitude} : {1'b0, magnitude};

  always_ff @(posedge clk) begin
    if (position == 3'd6) begin
      sine <= booth_digits(sine_value);
      cosine <= booth_digits(cosine_value);
    end
  end

endmodule
