// NCO: one phase per transmit sample, C and S from the quarter-wave table, valid at position 6.
module pimc_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [31:0] increment,
  input  logic [2:0]  position,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  logic [31:0] phase;
  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [8:0]  sine_address;
  logic [8:0]  cosine_address;
  logic [8:0]  address;
  logic [14:0] magnitude;
  logic [14:0] table_value;
  logic [14:0] sine_magnitude;

  // Phase of the sample in the pipeline
  // The phase stays zero until the release, so transmit sample 0 uses phase 0.
  // It steps after the last term of a sample has read its quadrant. The upper
  // half takes its carry one cycle later, long before the next sample reads it.
  // The increment is read once for each step, at position 7: its upper half
  // waits in a register, so one step never mixes an old and a new value.
  logic        phase_carry;
  logic        upper_step;
  logic [15:0] upper_increment;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      phase <= '0;
      phase_carry <= 1'b0;
      upper_step <= 1'b0;
    end else begin
      upper_step <= position == 3'd7;
      if (position == 3'd7) begin
        {phase_carry, phase[15:0]} <= {1'b0, phase[15:0]} + {1'b0, increment[15:0]};
      end
      if (upper_step) begin
        phase[31:16] <= phase[31:16] + upper_increment + 16'(phase_carry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (position == 3'd7) begin
      upper_increment <= increment[31:16];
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

  // Signed values, taken by the basis generator at position 6
  assign sine = quadrant[1] ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
  assign cosine = quadrant[1] ^ quadrant[0] ? -{1'b0, magnitude} : {1'b0, magnitude};

endmodule
