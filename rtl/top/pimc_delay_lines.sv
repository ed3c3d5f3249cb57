// Delay lines: one SRAM per basis term, 256 samples of history each. Basis
// sample n is written into half n mod 2 of word (n >> 1) mod 128 as its terms
// leave the basis generator. At slot n, position s, line j is read for branch
// (j - s) mod 8 at sample n - D, with D clamped to 2..254; samples before 1
// read as zero. Position s starts one cycle after the strobe plus s, and its
// word leaves the register after the macro four cycles later.
module pimc_delay_lines (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slot,
  input  logic         slot_delayed,
  input  logic         release_delayed,
  input  logic         run,
  input  logic [511:0] delay,
  input  logic [31:0]  basis_data,
  input  logic [2:0]   basis_term,
  input  logic         basis_valid,
  output logic [255:0] line_data
);

  logic [3:0]  position;
  logic        position_active;
  logic        lookup_active;
  logic [7:0]  slot_number;
  logic        history_full;
  logic [7:0]  write_sample;
  logic [7:0]  write_enable;
  logic [7:0]  read_enable;
  logic [6:0]  read_addresses [8];
  logic [63:0] read_data [8];

  // Read positions 0 to 7 from the cycle after the strobe, then idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 4'd8;
    end else if (slot) begin
      position <= '0;
    end else if (position_active) begin
      position <= position + 4'd1;
    end
  end

  assign position_active = !position[3];

  // Slot number since the release
  // It changes when position 0 reaches the address stage and holds for the
  // eight positions of the slot. Before the release it stays zero, so every
  // read is beyond the history.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_number <= '0;
      history_full <= 1'b0;
    end else if (slot_delayed) begin
      if (release_delayed) begin
        slot_number <= '0;
        history_full <= 1'b0;
      end else if (run) begin
        slot_number <= slot_number + 8'd1;
        history_full <= history_full || slot_number == 8'd254;
      end
    end
  end

  // Basis sample being written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sample <= 8'd1;
    end else if (slot_delayed && release_delayed) begin
      write_sample <= 8'd1;
    end else if (basis_valid && basis_term == 3'd7) begin
      write_sample <= write_sample + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_active <= 1'b0;
    end else begin
      lookup_active <= position_active;
    end
  end

  // Memories, line j holding term j
  for (genvar line = 0; line < 8; line++) begin : g_write
    assign write_enable[line] = basis_valid && basis_term == 3'(line);
  end

  pimc_delay_ram u_line0 (
    .clk           (clk),
    .write_enable  (write_enable[0]),
    .write_address (write_sample[7:1]),
    .write_half    (write_sample[0]),
    .write_data    (basis_data),
    .read_enable   (read_enable[0]),
    .read_address  (read_addresses[0]),
    .read_data     (read_data[0])
  );

  pimc_delay_ram u_line1 (
    .clk           (clk),
    .write_enable  (write_enable[1]),
    .write_address (write_sample[7:1]),
    .write_half    (write_sample[0]),
    .write_data    (basis_data),
    .read_enable   (read_enable[1]),
    .read_address  (read_addresses[1]),
    .read_data     (read_data[1])
  );

  pimc_delay_ram u_line2 (
    .clk           (clk),
    .write_enable  (write_enable[2]),
    .write_address (write_sample[7:1]),
    .write_half    (write_sample[0]),
    .write_data    (basis_data),
    .read_enable   (read_enable[2]),
    .read_address  (read_addresses[2]),
    .read_data     (read_data[2])
  );

  pimc_delay_ram u_line3 (
    .clk           (clk),
    .write_enable  (write_enable[3]),
    .write_address (write_sample[7:1]),
    .write_half    (write_sample[0]),
    .write_data    (basis_data),
    .read_enable   (read_enable[3]),
    .read_address  (read_addresses[3]),
    .read_data     (read_data[3])
  );

  pimc_delay_ram u_line4 (
    .clk           (clk),
    .write_enable  (write_enable[4]),
    .write_address (write_sample[7:1]),
    .write_half    (write_sample[0]),
    .write_data    (basis_data),
    .read_enable   (read_enable[4]),
    .read_address  (read_addresses[4]),
    .read_data     (read_data[4])
  );

  pimc_delay_ram u_line5 (
    .clk           (clk),
    .write_enable  (write_enable[5]),
    .write_address (write_sample[7:1]),
    .write_half    (write_sample[0]),
    .write_data    (basis_data),
    .read_enable   (read_enable[5]),
    .read_address  (read_addresses[5]),
    .read_data     (read_data[5])
  );

  pimc_delay_ram u_line6 (
    .clk           (clk),
    .write_enable  (write_enable[6]),
    .write_address (write_sample[7:1]),
    .write_half    (write_sample[0]),
    .write_data    (basis_data),
    .read_enable   (read_enable[6]),
    .read_address  (read_addresses[6]),
    .read_data     (read_data[6])
  );

  pimc_delay_ram u_line7 (
    .clk           (clk),
    .write_enable  (write_enable[7]),
    .write_address (write_sample[7:1]),
    .write_half    (write_sample[0]),
    .write_data    (basis_data),
    .read_enable   (read_enable[7]),
    .read_address  (read_addresses[7]),
    .read_data     (read_data[7])
  );

  for (genvar line = 0; line < 8; line++) begin : g_line
    logic [2:0]  branch;
    logic [7:0]  raw_delay;
    logic [7:0]  line_delay;
    logic [8:0]  sample;
    logic [6:0]  read_address;
    logic        read_half;
    logic        read_zero;

    // Delay of the branch served at this position, clamped
    assign branch = 3'(line) - position[2:0];
    assign raw_delay = delay[8*(8*branch + line) +: 8];

    always_ff @(posedge clk) begin
      if (raw_delay[7:1] == 7'd0) begin
        line_delay <= 8'd2;
      end else if (raw_delay == 8'd255) begin
        line_delay <= 8'd254;
      end else begin
        line_delay <= raw_delay;
      end
    end

    // Address of sample n - D
    // The borrow of the subtraction also tells whether sample n - D is before 1
    assign sample = {1'b0, slot_number} - {1'b0, line_delay};

    always_ff @(posedge clk) begin
      read_address <= sample[7:1];
      read_half <= sample[0];
      read_zero <= !lookup_active || (!history_full && (sample[8] || sample[7:0] == 8'd0));
    end

    assign read_enable[line] = !read_zero;
    assign read_addresses[line] = read_address;

    // Register after the macro, with the half selected
    // It holds the complement: the library flop has only an inverted output,
    // so the port is then driven without an inverter.
    logic        select_high;
    logic        select_low;
    logic [31:0] data_complement;

    always_ff @(posedge clk) begin
      select_high <= !read_zero && read_half;
      select_low <= !read_zero && !read_half;
    end

    always_ff @(posedge clk) begin
      data_complement <= ~(({32{select_high}} & read_data[line][63:32]) | ({32{select_low}} & read_data[line][31:0]));
    end

    assign line_data[32*line +: 32] = ~data_complement;
  end

endmodule
