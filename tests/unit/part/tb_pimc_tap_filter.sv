// Tap filter bench: random weights, masks, basis values and received
// samples on the 8/9-cycle slot grid, checked against an exact reference;
// weight-load and release timing; snapshot contents and timing.
module tb_pimc_tap_filter;

  localparam int BRANCH = 1;
  localparam int LATENCY = 13;
  localparam int SLOTS = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic         slot = 1'b0;
  logic         release_slot = 1'b0;
  logic         frame = 1'b0;
  logic [31:0]  basis_data = '0;
  logic [2:0]   basis_term = '0;
  logic [7:0]   mask = 8'hff;
  logic [31:0]  sample = '0;
  logic         running = 1'b0;
  logic [255:0] weight = '0;
  logic         weight_load = 1'b0;
  logic [255:0] snap_x;
  logic [31:0]  snap_y;
  logic         snap_run;
  logic [7:0]   snap_mask;
  logic         snap_valid;
  logic [31:0]  clean_data;
  logic         clean_valid;

  pimc_tap_filter u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot         (slot),
    .release_slot (release_slot),
    .frame        (frame),
    .basis_data   (basis_data),
    .basis_term   (basis_term),
    .mask         (mask),
    .sample       (sample),
    .running      (running),
    .weight       (weight),
    .weight_load  (weight_load),
    .snap_x       (snap_x),
    .snap_y       (snap_y),
    .snap_run     (snap_run),
    .snap_mask    (snap_mask),
    .snap_valid   (snap_valid),
    .clean_data   (clean_data),
    .clean_valid  (clean_valid),
    .scan_en      (1'b0)
  );

  // Reference
  typedef struct {
    int          strobe;
    logic [31:0] x [8];
    logic [31:0] y;
    logic [7:0]  mask;
    logic        run;
    logic [31:0] e;
  } slot_t;

  slot_t  slots [SLOTS];
  int     strobe_slot [int];
  int     errors = 0;
  int     checked = 0;
  int     snapshots = 0;
  int     edge_index = 0;
  int     cycle;

  assign cycle = edge_index - 1;

  function automatic longint signed field(logic [31:0] word, int half);
    return longint'($signed(word[16*half +: 16]));
  endfunction

  function automatic logic [15:0] saturate(longint signed value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  function automatic logic [31:0] reference(logic [31:0] x [8], logic [31:0] y, logic [7:0] mask,
                                           logic [255:0] weights);
    longint signed acc_re;
    longint signed acc_im;
    acc_re = 0;
    acc_im = 0;
    for (int t = 0; t < 8; t++) begin
      if (mask[t]) begin
        longint signed wr, wi, xr, xi;
        wr = field(weights[32*t +: 32], 0);
        wi = field(weights[32*t +: 32], 1);
        xr = field(x[t], 0);
        xi = field(x[t], 1);
        acc_re += wr * xr - wi * xi;
        acc_im += wr * xi + wi * xr;
      end
    end
    return {saturate(field(y, 1) - ((acc_im + 2048) >>> 12)), saturate(field(y, 0) - ((acc_re + 2048) >>> 12))};
  endfunction


  // Output check
  always @(posedge clk) begin
    if (clean_valid) begin
      if (!strobe_slot.exists(cycle - LATENCY)) begin
        $display("ERROR valid with no strobe %0d cycles earlier (cycle %0d)", LATENCY, cycle);
        errors++;
      end else begin
        int n;
        n = strobe_slot[cycle - LATENCY];
        if (!slots[n].run || !plan_running[slots[n].strobe + LATENCY - 1]) begin
          $display("ERROR slot %0d valid while muted", n);
          errors++;
        end
        if (clean_data != slots[n].e) begin
          $display("ERROR slot %0d: %h, expected %h", n, clean_data, slots[n].e);
          errors++;
        end
        checked++;
      end
    end else if (strobe_slot.exists(cycle - LATENCY) && slots[strobe_slot[cycle - LATENCY]].run
                 && plan_running[cycle - 1]) begin
      $display("ERROR slot %0d of a running branch gave no output", strobe_slot[cycle - LATENCY]);
      errors++;
    end
  end

  // Snapshot check: the first slot whose strobe is at or after the frame
  int frame_cycle = -1;

  always @(posedge clk) begin
    if (snap_valid) begin
      int n;
      n = 0;
      while (n < SLOTS - 1 && slots[n].strobe < frame_cycle) n++;
      if (cycle - frame_cycle > 24) begin
        $display("ERROR snapshot %0d cycles after the frame", cycle - frame_cycle);
        errors++;
      end
      for (int t = 0; t < 8; t++) begin
        if (snap_x[32*t +: 32] != (slots[n].mask[t] ? slots[n].x[t] : 32'd0)) begin
          $display("ERROR snapshot slot %0d term %0d: %h", n, t, snap_x[32*t +: 32]);
          errors++;
        end
      end
      if (snap_y != slots[n].y || snap_run != slots[n].run || snap_mask != slots[n].mask) begin
        $display("ERROR snapshot slot %0d: y %h run %b mask %h", n, snap_y, snap_run, snap_mask);
        errors++;
      end
      snapshots++;
    end
  end

  // Stimulus, planned per cycle: inputs for cycle c are driven at edge c
  localparam int CYCLES = SLOTS * 9 + 100;

  logic         plan_slot [CYCLES];
  logic         plan_release [CYCLES];
  logic         plan_frame [CYCLES];
  logic         plan_load [CYCLES];
  logic [255:0] plan_weight [CYCLES];
  logic [31:0]  plan_basis [CYCLES];
  logic [2:0]   plan_term [CYCLES];
  logic [7:0]   plan_mask [CYCLES];
  logic [31:0]  plan_sample [CYCLES];
  logic         plan_running [CYCLES];

  // Scale 0 is full range, 1 is an eighth of it, 2 takes only the extremes
  // -32768, -32767 and 32767, which exercise the ends of the Booth rows.
  function automatic logic [31:0] random_word(int scale);
    logic [15:0] re;
    logic [15:0] im;
    logic [15:0] extremes [3];
    re = 16'($urandom);
    im = 16'($urandom);
    extremes = '{16'h8000, 16'h8001, 16'h7fff};
    if (scale == 1) begin
      re = 16'($signed(re) >>> 3);
      im = 16'($signed(im) >>> 3);
    end else if (scale == 2) begin
      re = extremes[$urandom % 3];
      im = extremes[$urandom % 3];
    end
    return {im, re};
  endfunction

  initial begin
    longint       fraction;
    int           strobe;
    int           next_strobe;
    logic [255:0] in_effect;
    logic [255:0] pending;
    logic         has_pending;
    int           last_frame;

    for (int c = 0; c < CYCLES; c++) begin
      plan_slot[c] = 1'b0;
      plan_release[c] = 1'b0;
      plan_frame[c] = 1'b0;
      plan_load[c] = 1'b0;
      plan_weight[c] = {8{random_word(0)}};
      plan_basis[c] = random_word(0);
      plan_term[c] = 3'($urandom);
      plan_mask[c] = 8'($urandom);
      plan_sample[c] = random_word(0);
      plan_running[c] = 1'b0;
    end

    // Slot grid and slot contents
    fraction = 0;
    strobe = 20;
    for (int n = 0; n < SLOTS; n++) begin
      slots[n].strobe = strobe;
      slots[n].mask = ($urandom % 4 == 0) ? 8'($urandom) : 8'hff;
      slots[n].y = random_word(0);
      slots[n].run = ($urandom % 8) != 0;
      for (int t = 0; t < 8; t++) begin
        slots[n].x[t] = random_word($urandom % 3);
      end
      fraction += 53125;
      next_strobe = 20 + int'(fraction / 6144);
      strobe_slot[strobe] = n;
      plan_slot[strobe] = 1'b1;
      plan_mask[strobe] = slots[n].mask;
      for (int s = 0; s < 8; s++) begin
        plan_term[strobe + s] = 3'((s + BRANCH) % 8);
        plan_basis[strobe + s] = slots[n].x[(s + BRANCH) % 8];
      end
      for (int c = strobe + 1; c <= next_strobe; c++) begin
        plan_sample[c] = slots[n].y;
        plan_running[c] = slots[n].run;
      end
      strobe = next_strobe;
    end

    // Engine loads, releases and frames
    last_frame = 0;
    for (int c = 30; c < CYCLES - 40; c++) begin
      if ($urandom % 150 == 0) begin
        plan_load[c] = 1'b1;
        plan_weight[c] = '0;
        for (int t = 0; t < 8; t++) plan_weight[c][32*t +: 32] = random_word($urandom % 4 == 0 ? 2 : 1);
        for (int h = 1; h < 12; h++) plan_weight[c + h] = plan_weight[c];
        c += 12;
      end
    end
    for (int c = 25; c < CYCLES - 40; c++) begin
      if ($urandom % 250 == 0 && c > last_frame + 30) begin
        plan_frame[c] = 1'b1;
        last_frame = c;
      end
    end
    plan_release[slots[3].strobe] = 1'b1;
    plan_release[slots[SLOTS / 2].strobe] = 1'b1;
    plan_load[slots[SLOTS / 2].strobe] = 1'b1;
    for (int h = 0; h < 12; h++) plan_weight[slots[SLOTS / 2].strobe + h] = {8{32'h0100_0100}};

    // Weights in effect per slot, and the expected outputs
    in_effect = '0;
    has_pending = 1'b0;
    pending = '0;
    for (int n = 0; n < SLOTS; n++) begin
      int first_cycle;
      first_cycle = n == 0 ? 0 : slots[n - 1].strobe + 1;
      for (int c = first_cycle; c < slots[n].strobe; c++) begin
        if (plan_load[c]) begin
          has_pending = 1'b1;
          pending = plan_weight[c];
        end
      end
      if (plan_release[slots[n].strobe]) begin
        in_effect = '0;
        has_pending = 1'b0;
      end else if (plan_load[slots[n].strobe]) begin
        in_effect = plan_weight[slots[n].strobe];
        has_pending = 1'b0;
      end else if (has_pending) begin
        in_effect = pending;
        has_pending = 1'b0;
      end
      slots[n].e = reference(slots[n].x, slots[n].y, slots[n].mask, in_effect);
    end
  end

  always @(posedge clk) begin
    int c;
    c = edge_index;
    edge_index <= edge_index + 1;
    rst_n <= c >= 5;
    if (c < CYCLES) begin
      slot <= plan_slot[c];
      release_slot <= plan_release[c];
      frame <= plan_frame[c];
      weight_load <= plan_load[c];
      weight <= plan_weight[c];
      basis_data <= plan_basis[c];
      basis_term <= plan_term[c];
      mask <= plan_mask[c];
      sample <= plan_sample[c];
      running <= plan_running[c];
      if (plan_frame[c]) frame_cycle = c;
    end
    if (c == CYCLES) begin
      if (checked < SLOTS / 2 || snapshots < 5) begin
        $display("ERROR only %0d outputs and %0d snapshots checked", checked, snapshots);
        errors++;
      end
      if (errors == 0) begin
        $display("PASS tb_pimc_tap_filter (%0d samples, %0d snapshots)", checked, snapshots);
      end else begin
        $display("FAIL tb_pimc_tap_filter: %0d errors", errors);
      end
      $finish;
    end
  end

endmodule
