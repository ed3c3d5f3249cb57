// Tap filter and subtractor of one branch. Each cycle of a slot brings one
// basis term, which we multiply by that term's weight and take off an exact
// accumulator that started from the received sample, so after the eighth
// position the accumulator holds the cleaned sample before saturation. The
// filter also holds the weight set (swapped only at a slot strobe) and
// captures the frame's snapshot for the RLS engine.
module pimc_tap_filter #(
  parameter int TAPS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slot,
  input  logic         release_slot,
  input  logic         frame,
  input  logic [31:0]  basis_data,
  input  logic [2:0]   basis_term,
  input  logic [7:0]   mask,
  input  logic [31:0]  sample,
  input  logic         running,
  input  logic [255:0] weight,
  input  logic         weight_load,
  output logic [255:0] snap_x,
  output logic [31:0]  snap_y,
  output logic         snap_run,
  output logic [7:0]   snap_mask,
  output logic         snap_valid,
  output logic         snap_slot,
  output logic [31:0]  clean_data,
  output logic         clean_valid,
  input  logic         scan_en
);

  // Selected terms of the slot
  logic [7:0] selected;
  logic [7:0] first_taps;

  always_comb begin
    int count;
    count = 0;
    for (int term = 0; term < 8; term++) begin
      first_taps[term] = mask[term] && count < TAPS;
      count += int'(mask[term]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= '0;
    end else if (slot) begin
      selected <= first_taps;
    end
  end

  // Weight set
  logic         load_pending;
  logic         load_now;
  logic         clear_now;
  logic         weight_clk;
  logic [255:0] weights;
  logic         weights_cleared;

  assign load_now = slot && (load_pending || weight_load);
  assign clear_now = slot && release_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || slot) begin
      load_pending <= 1'b0;
    end else if (weight_load) begin
      load_pending <= 1'b1;
    end
  end

  // A release or reset only marks the set as cleared, and the lookup gives
  // zero while the mark is set, so the 256 weight flops need no clear.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_now) begin
      weights_cleared <= 1'b1;
    end else if (load_now) begin
      weights_cleared <= 1'b0;
    end
  end

  pimc_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (load_now),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weights <= weight;
  end

  // Position register
  // Weights and term selection change at the end of the strobe cycle, so
  // position 0 waits here one cycle before its weight is looked up.
  logic [31:0] x_a;
  logic [2:0]  term_a;
  logic [2:0]  position_a;
  logic        in_slot_a;
  logic        first_a;
  logic        last_a;
  logic        active_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_a <= '0;
      in_slot_a <= 1'b0;
    end else if (slot) begin
      position_a <= '0;
      in_slot_a <= 1'b1;
    end else if (position_a == 3'd7) begin
      in_slot_a <= 1'b0;
    end else begin
      position_a <= position_a + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    x_a <= basis_data;
    term_a <= basis_term;
  end

  assign first_a = in_slot_a && position_a == 3'd0;
  assign last_a = in_slot_a && position_a == 3'd7;
  assign active_a = in_slot_a && selected[term_a];

  // Weight lookup and Booth digits of the basis value
  // Each 16-bit component becomes eight radix-4 digits, held as one, two and
  // negative flags, so the product stage starts straight from registers.
  logic [31:0] w_w;
  logic [7:0]  one_re_w;
  logic [7:0]  two_re_w;
  logic [7:0]  negative_re_w;
  logic [7:0]  one_im_w;
  logic [7:0]  two_im_w;
  logic [7:0]  negative_im_w;
  logic        first_w;
  logic        last_w;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_w <= 1'b0;
      last_w <= 1'b0;
    end else begin
      first_w <= first_a;
      last_w <= last_a;
    end
  end

  always_ff @(posedge clk) begin
    w_w <= active_a && !weights_cleared ? weights[32*term_a +: 32] : 32'd0;
    for (int digit = 0; digit < 8; digit++) begin
      logic [2:0] group_re;
      logic [2:0] group_im;
      group_re = digit == 0 ? {x_a[1:0], 1'b0} : x_a[2*digit-1 +: 3];
      group_im = digit == 0 ? {x_a[17:16], 1'b0} : x_a[16+2*digit-1 +: 3];
      one_re_w[digit] <= group_re[1] ^ group_re[0];
      two_re_w[digit] <= group_re == 3'b011 || group_re == 3'b100;
      negative_re_w[digit] <= group_re[2];
      one_im_w[digit] <= group_im[1] ^ group_im[0];
      two_im_w[digit] <= group_im == 3'b011 || group_im == 3'b100;
      negative_im_w[digit] <= group_im[2];
    end
  end

  // Negated complex product in carry-save form
  // The accumulator counts down from the received sample, so both trees
  // produce -(W * x): Booth rows with their sign flags inverted.
  localparam int WIDTH = 36;

  typedef logic [WIDTH-1:0] row_t;
  typedef logic [17:0][WIDTH-1:0] rows_t;
  typedef logic [8:0][WIDTH-1:0] product_rows_t;

  function automatic row_t sign_correction();
    row_t correction;
    correction = '0;
    for (int digit = 0; digit < 8; digit++) begin
      correction -= row_t'(1) << (16 + 2*digit);
    end
    return correction;
  endfunction

  localparam row_t SIGN_CORRECTION = sign_correction();

  // Rows of a * d for the digits d, with the sign flags inverted when flip is set.
  // The top bit of each row is inverted and the last row takes back the sign
  // extension, which keeps every row 17 bits wide.
  function automatic product_rows_t booth_rows(input logic [15:0] a, input logic [7:0] one,
                                               input logic [7:0] two, input logic [7:0] negative,
                                               input logic flip);
    product_rows_t rows;
    row_t          row;
    row_t          signs;
    logic [16:0]   magnitude;
    logic [16:0]   value;
    logic          invert;
    signs = SIGN_CORRECTION;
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

  rows_t rows_re;
  rows_t rows_im;

  assign rows_re = {booth_rows(w_w[31:16], one_im_w, two_im_w, negative_im_w, 1'b0),
                    booth_rows(w_w[15:0], one_re_w, two_re_w, negative_re_w, 1'b1)};
  assign rows_im = {booth_rows(w_w[31:16], one_re_w, two_re_w, negative_re_w, 1'b1),
                    booth_rows(w_w[15:0], one_im_w, two_im_w, negative_im_w, 1'b1)};

  row_t sum_re;
  row_t carry_re;
  row_t sum_im;
  row_t carry_im;
  logic first_b;
  logic last_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_b <= 1'b0;
      last_b <= 1'b0;
    end else begin
      first_b <= first_w;
      last_b <= last_w;
    end
  end

  always_ff @(posedge clk) begin
    {carry_re, sum_re} <= reduce(rows_re);
    {carry_im, sum_im} <= reduce(rows_im);
  end

  // Accumulator
  // It starts from y * 2^12 + 2047 and takes off each product, so the
  // arithmetic shift by 12 at the end gives y - RND(sum, 12) with no
  // subtractor and no copy of y. It is kept in three 12-bit chunks, each
  // taking the carry of the chunk below one cycle late, so no carry runs
  // further than 12 bits in a cycle. The last carries are added at the end.
  localparam int CHUNK = 12;

  logic [WIDTH-1:0] start_value [2];
  logic [WIDTH-1:0] product_sum [2];
  logic [WIDTH-1:0] product_carry [2];
  logic [WIDTH-1:0] acc [2];
  logic [1:0]       chunk_carry [2][2];
  logic             first_p;
  logic             done;

  assign start_value[0] = {{8{sample[15]}}, sample[15:0], 12'h7ff};
  assign start_value[1] = {{8{sample[31]}}, sample[31:16], 12'h7ff};
  assign product_sum[0] = sum_re;
  assign product_sum[1] = sum_im;
  assign product_carry[0] = carry_re;
  assign product_carry[1] = carry_im;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      for (int chunk = 0; chunk < 3; chunk++) begin
        logic [CHUNK+1:0] total;
        total = (CHUNK+2)'(first_b ? start_value[part][CHUNK*chunk +: CHUNK] : acc[part][CHUNK*chunk +: CHUNK])
                + (CHUNK+2)'(product_sum[part][CHUNK*chunk +: CHUNK])
                + (CHUNK+2)'(product_carry[part][CHUNK*chunk +: CHUNK]);
        if (chunk > 0 && !first_b) begin
          total += (CHUNK+2)'(chunk_carry[part][chunk-1]);
        end
        acc[part][CHUNK*chunk +: CHUNK] <= total[CHUNK-1:0];
        if (chunk < 2) begin
          chunk_carry[part][chunk] <= total[CHUNK+1:CHUNK];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_p <= 1'b0;
      done <= 1'b0;
    end else begin
      first_p <= first_b;
      done <= last_b;
    end
  end

  // Slot result
  function automatic logic [15:0] saturate(input logic [23:0] value);
    if (value[23:15] == '0 || value[23:15] == '1) begin
      return value[15:0];
    end else begin
      return {value[23], {15{!value[23]}}};
    end
  endfunction

  // The carries still pending in the accumulator are added over the two
  // cycles to the output, the middle chunk first.
  logic [CHUNK:0]   middle [2];
  logic [CHUNK-1:0] upper [2];
  logic [31:0]      result;
  logic             result_ready;
  logic             run_slot;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      middle[part] <= (CHUNK+1)'(acc[part][CHUNK +: CHUNK]) + (CHUNK+1)'(chunk_carry[part][0]);
      upper[part] <= acc[part][2*CHUNK +: CHUNK] + CHUNK'(chunk_carry[part][1]);
    end
  end

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      result[16*part +: 16] = saturate({upper[part] + CHUNK'(middle[part][CHUNK]), middle[part][CHUNK-1:0]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_slot <= 1'b0;
      result_ready <= 1'b0;
    end else begin
      result_ready <= done;
      if (first_p) begin
        run_slot <= running;
      end
    end
  end

  // A branch that mutes mid-flight drops the samples already in the pipe.
  // The output and snapshot registers hold the complement: the library flop
  // has only an inverted output, so the ports are then driven without an
  // inverter.
  logic [31:0] clean_complement;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clean_complement <= '1;
      clean_valid <= 1'b0;
    end else begin
      clean_valid <= result_ready && run_slot && running;
      if (result_ready) begin
        clean_complement <= ~result;
      end
    end
  end

  assign clean_data = ~clean_complement;

  // Snapshot for the RLS engine
  // The snapshot slot is the first slot whose strobe is at or after the frame
  // start; snap_slot is high in the cycle of its strobe.
  logic frame_pending;
  logic snapping;

  assign snap_slot = slot && (frame || frame_pending);

  always_ff @(posedge clk) begin
    if (!rst_n || slot) begin
      frame_pending <= 1'b0;
    end else if (frame) begin
      frame_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapping <= 1'b0;
      snap_valid <= 1'b0;
    end else begin
      snap_valid <= snapping && last_a;
      if (snap_slot) begin
        snapping <= 1'b1;
      end else if (last_a) begin
        snapping <= 1'b0;
      end
    end
  end

  for (genvar term = 0; term < 8; term++) begin : g_snap_term
    logic        term_clk;
    logic [31:0] term_complement;

    pimc_clock_gate u_gate (
      .clk         (clk),
      .enable      (snapping && in_slot_a && term_a == 3'(term)),
      .test_enable (scan_en),
      .gated_clk   (term_clk)
    );

    always_ff @(posedge term_clk) begin
      term_complement <= ~(selected[term] ? x_a : 32'd0);
    end

    assign snap_x[32*term +: 32] = ~term_complement;
  end

  logic sample_clk;

  pimc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (snapping && first_a),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  logic [7:0] mask_complement;

  always_ff @(posedge sample_clk) begin
    snap_y <= sample;
    snap_run <= running;
    mask_complement <= ~selected;
  end

  assign snap_mask = ~mask_complement;

endmodule
