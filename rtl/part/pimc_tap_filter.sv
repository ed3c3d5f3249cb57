// Tap filter and subtractor of one branch. Each cycle of a slot brings one
// basis term, which we multiply by that term's weight and add into an exact
// accumulator, and after the eighth position the rounded sum is taken from
// the received sample. The filter also holds the weight set (swapped only at
// a slot strobe) and captures the frame's snapshot for the RLS engine.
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

  assign load_now = slot && (load_pending || weight_load);
  assign clear_now = slot && release_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || slot) begin
      load_pending <= 1'b0;
    end else if (weight_load) begin
      load_pending <= 1'b1;
    end
  end

  pimc_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (!rst_n || load_now || clear_now),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (!rst_n || clear_now) begin
      weights <= '0;
    end else begin
      weights <= weight;
    end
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

  // Weight lookup
  logic [31:0] w_w;
  logic [31:0] x_w;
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
    w_w <= active_a ? weights[32*term_a +: 32] : 32'd0;
    x_w <= x_a;
  end

  // Partial products
  // Each 16x16 product is split on the basis value into a signed high byte
  // and an unsigned low byte, which gives the multiplier its two stages.
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;
  logic signed [7:0]  basis_re_high;
  logic signed [7:0]  basis_im_high;
  logic signed [8:0]  basis_re_low;
  logic signed [8:0]  basis_im_low;

  assign weight_re = w_w[15:0];
  assign weight_im = w_w[31:16];
  assign basis_re_high = x_w[15:8];
  assign basis_im_high = x_w[31:24];
  assign basis_re_low = {1'b0, x_w[7:0]};
  assign basis_im_low = {1'b0, x_w[23:16]};

  logic signed [23:0] rr_high;
  logic signed [23:0] rr_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] ri_high;
  logic signed [23:0] ri_low;
  logic signed [23:0] ir_high;
  logic signed [23:0] ir_low;
  logic               first_b;
  logic               last_b;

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
    rr_high <= 24'(weight_re * basis_re_high);
    rr_low <= 24'(weight_re * basis_re_low);
    ii_high <= 24'(weight_im * basis_im_high);
    ii_low <= 24'(weight_im * basis_im_low);
    ri_high <= 24'(weight_re * basis_im_high);
    ri_low <= 24'(weight_re * basis_im_low);
    ir_high <= 24'(weight_im * basis_re_high);
    ir_low <= 24'(weight_im * basis_re_low);
  end

  // Complex product
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic               first_p;
  logic               last_p;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_p <= 1'b0;
      last_p <= 1'b0;
    end else begin
      first_p <= first_b;
      last_p <= last_b;
    end
  end

  always_ff @(posedge clk) begin
    product_re <= ((33'(rr_high) - 33'(ii_high)) <<< 8) + 33'(rr_low) - 33'(ii_low);
    product_im <= ((33'(ri_high) + 33'(ir_high)) <<< 8) + 33'(ri_low) + 33'(ir_low);
  end

  // Accumulator
  // The first position starts from 2048, half of the 2^12 step, so the
  // rounding at the output is a plain arithmetic shift.
  logic signed [35:0] acc_re;
  logic signed [35:0] acc_im;
  logic               done;

  always_ff @(posedge clk) begin
    if (first_p) begin
      acc_re <= 36'sd2048 + 36'(product_re);
      acc_im <= 36'sd2048 + 36'(product_im);
    end else begin
      acc_re <= acc_re + 36'(product_re);
      acc_im <= acc_im + 36'(product_im);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= last_p;
    end
  end

  // Received sample of the slot
  logic [31:0] y_slot;
  logic        run_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_slot <= '0;
      run_slot <= 1'b0;
    end else if (first_p) begin
      y_slot <= sample;
      run_slot <= running;
    end
  end

  // Subtractor
  function automatic logic [15:0] saturate(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'h7fff;
    end else if (value < -25'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic signed [24:0] error_re;
  logic signed [24:0] error_im;

  assign error_re = 25'($signed(y_slot[15:0])) - 25'($signed(acc_re[35:12]));
  assign error_im = 25'($signed(y_slot[31:16])) - 25'($signed(acc_im[35:12]));

  // A branch that mutes mid-flight drops the samples already in the pipe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clean_data <= '0;
      clean_valid <= 1'b0;
    end else begin
      clean_valid <= done && run_slot && running;
      if (done) begin
        clean_data <= {saturate(error_im), saturate(error_re)};
      end
    end
  end

  // Snapshot for the RLS engine
  logic frame_pending;
  logic snapping;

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
      if (slot && (frame || frame_pending)) begin
        snapping <= 1'b1;
      end else if (last_a) begin
        snapping <= 1'b0;
      end
    end
  end

  for (genvar term = 0; term < 8; term++) begin : g_snap_term
    logic        term_clk;
    logic [31:0] term_value;

    pimc_clock_gate u_gate (
      .clk         (clk),
      .enable      (snapping && in_slot_a && term_a == 3'(term)),
      .test_enable (scan_en),
      .gated_clk   (term_clk)
    );

    always_ff @(posedge term_clk) begin
      term_value <= selected[term] ? x_a : 32'd0;
    end

    assign snap_x[32*term +: 32] = term_value;
  end

  logic sample_clk;

  pimc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (snapping && first_a),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    snap_y <= sample;
    snap_run <= running;
    snap_mask <= selected;
  end

endmodule
