// QR-RLS engine of one partition. Once a frame it folds the snapshot row of each
// updating branch into that branch's triangular factor with complex Givens
// rotations, then solves R w = z by back-substitution and presents the new tap
// weights with a load strobe 288 cycles after the frame pulse. Both branches share
// one rotation unit, one reciprocal square root, one scaling unit and four wide
// multipliers, offset by 10 cycles per row and by 5 cycles per back-substitution
// column.
module pimc_rls_engine #(
  parameter int TAPS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         release_start,
  input  logic         frame,
  input  logic [7:0]   mask0,
  input  logic [7:0]   mask1,
  input  logic [1:0]   enable,
  input  logic [15:0]  beta,
  input  logic [15:0]  delta,
  input  logic [15:0]  floor_value,
  input  logic         snap_valid,
  input  logic [255:0] snap_x0,
  input  logic [255:0] snap_x1,
  input  logic [31:0]  snap_y0,
  input  logic [31:0]  snap_y1,
  input  logic [1:0]   snap_run,
  output logic [255:0] weight0,
  output logic [255:0] weight1,
  output logic         weight_load
);

  // Factor memory map, one pimc_factor_ram per branch. A complex word holds the
  // real part in bits 23:0 and the imaginary part in bits 55:32, each sign-extended
  // to 32 bits. A diagonal word has a zero imaginary part.
  //
  //   address  content
  //   0-35     R[r][j] for j >= r, row by row: address ROW_BASE[r] + j - r
  //   36-43    z[r] at 36 + r
  //   44-51    inverse of row r at 44 + r: g in bits 17:0, sh in bits 37:32
  //   52-63    unused
  //
  // Cycle table, in steps from the processing start (frame pulse + 26). Row r of
  // branch b starts at B = 5 + 20 r + 10 b. A row reads its factor words at B-5 and
  // B+8 to B+16 and must hand column r+1 to the next row by B+19. The rotation
  // takes two cycles and the scaling unit three.
  //
  //   step        row r of branch b
  //   B-5         read R[r][r]
  //   B-1         br = RND(beta R[r][r], 16), load br and x_r into the wide multipliers
  //   B+2         a = br^2 + |x_r|^2
  //   B+3         identity test, reciprocal square root starts
  //   B+8         g and sh ready, load the scaling unit
  //   B+9         write inverse (g, sh) or zero
  //   B+12        c and s ready, held until B+21
  //   B+8..B+14   read R[r][r+1..T-1] and z[r], one word a cycle, the eighth at B+16
  //   B+13..B+19  rotate them, column r+1 first, so x_(r+1) is ready at B+16
  //   B+20        rotate the diagonal (no read: br and x_r are held)
  //   B+21        rotate the eighth word
  //   B+16..B+24  write the rotated words, capture z[r] for the back-substitution
  //
  // Back-substitution, column j of branch b starts at A = BACK_START + 10 (T-1-j) + 5 b,
  // with BACK_START = 5 + 20 (T-1) + 27, late enough for the diagonal of the last row
  // to be rotated before the back-substitution takes over the scaling unit.
  //
  //   step        column j of branch b
  //   A-1         read inverse j
  //   A           num_j = SAT(RND(acc_j, 16), 24), load the scaling unit
  //   A+4         read R[j-1][j]
  //   A+4         w_j ready, held until A+8
  //   A+5         weight of row j, load R[j-1][j] and w_j into the wide multipliers
  //   A+5..A+8    read four more R[i][k] (i < k-1) for pending updates, oldest column first
  //   A+8         acc_(j-1) -= R[j-1][j] w_j, so acc_(j-1) is final at A+9
  //   A+9         read inverse j-1
  //
  // For TAPS = 8 the last weights are written at step 252 (frame pulse + 278).

  localparam int FIRST_ROW = 5;
  localparam int LAST_ROW = FIRST_ROW + 20 * (TAPS - 1);
  localparam int BACK_START = LAST_ROW + 27;
  localparam int LAST_STEP = BACK_START + 10 * TAPS;
  localparam int START_COUNT = 25;
  localparam int LOAD_COUNT = 31;
  localparam int ACC_WIDTH = 52;
  localparam logic [5:0] Z_BASE = 6'd36;
  localparam logic [5:0] INVERSE_BASE = 6'd44;

  localparam logic [5:0] ROW_BASE [8] = '{6'd0, 6'd8, 6'd15, 6'd21, 6'd26, 6'd30, 6'd33, 6'd35};

  // Frame timing
  logic [8:0] frame_count;
  logic       started;
  logic       first_frame;
  logic       newer_counts;
  logic       older_counts;
  logic       snapped;
  logic       take;
  logic       running;
  logic [8:0] step;
  logic [4:0] row_phase;
  logic [3:0] row_period;

  assign take = snap_valid & started & !release_start & (frame | !first_frame);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '1;
      started <= 1'b0;
      first_frame <= 1'b1;
      newer_counts <= 1'b0;
      older_counts <= 1'b0;
      weight_load <= 1'b0;
    end else begin
      if (frame) begin
        frame_count <= 9'd1;
      end else if (frame_count != '1) begin
        frame_count <= frame_count + 9'd1;
      end
      if (release_start) begin
        started <= 1'b1;
        first_frame <= 1'b1;
        newer_counts <= 1'b0;
        older_counts <= 1'b0;
      end else if (frame) begin
        first_frame <= 1'b0;
        newer_counts <= started;
        older_counts <= newer_counts;
      end
      weight_load <= older_counts & !release_start & (frame_count == 9'(LOAD_COUNT));
    end
  end

  // Snapshot latch
  logic [15:0]        beta_hold;
  logic [15:0]        floor_hold;
  logic [7:0]         mask_hold [2];
  logic [1:0]         update;
  logic [1:0]         active;
  logic signed [23:0] v_re [2][8];
  logic signed [23:0] v_im [2][8];
  logic signed [23:0] vz_re [2];
  logic signed [23:0] vz_im [2];
  logic [255:0]       snap_x [2];
  logic [31:0]        snap_y [2];

  assign snap_x = '{snap_x0, snap_x1};
  assign snap_y = '{snap_y0, snap_y1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapped <= 1'b0;
      update <= '0;
    end else if (release_start) begin
      snapped <= 1'b0;
    end else if (take) begin
      snapped <= 1'b1;
      update <= snap_run & enable;
    end else if (frame || frame_count == 9'(START_COUNT)) begin
      snapped <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beta_hold <= beta;
      floor_hold <= floor_value;
      mask_hold <= '{mask0, mask1};
    end
  end

  // Processing steps
  always_ff @(posedge clk) begin
    if (!rst_n || release_start) begin
      running <= 1'b0;
      active <= '0;
      step <= '0;
      row_phase <= '0;
      row_period <= '0;
    end else if (!running) begin
      if (snapped && update != '0 && frame_count == 9'(START_COUNT)) begin
        running <= 1'b1;
        active <= update;
      end
      step <= '0;
      row_phase <= '0;
      row_period <= '0;
    end else begin
      running <= step != 9'(LAST_STEP);
      step <= step + 9'd1;
      if (row_phase == 5'd19) begin
        row_phase <= '0;
        row_period <= row_period + 4'd1;
      end else begin
        row_phase <= row_phase + 5'd1;
      end
    end
  end

  // Rows of each branch: the first TAPS selected terms in ascending order
  logic [7:0]  row_term [2][8];
  logic [63:0] selection [2];

  function automatic logic [63:0] select_rows(input logic [7:0] mask);
    int count;
    select_rows = '0;
    count = 0;
    for (int term = 0; term < 8; term++) begin
      if (mask[term] && count < TAPS) begin
        select_rows[8 * count + term] = 1'b1;
        count++;
      end
    end
  endfunction

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      selection[b] = select_rows(mask_hold[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (running && step == 9'd0) begin
      for (int b = 0; b < 2; b++) begin
        for (int r = 0; r < 8; r++) begin
          row_term[b][r] <= selection[b][8 * r +: 8];
        end
      end
    end
  end

  // Row loop sequencing, per branch in its own time (branch 1 runs 10 steps late)
  logic [4:0] phase [2];
  logic [3:0] period [2];
  logic [1:0] in_rows;
  logic [1:0] pre_read;
  logic [1:0] element_read;
  logic [1:0] diag_token;
  logic [3:0] element_index [2];
  logic [2:0] element_row [2];

  always_comb begin
    phase[0] = row_phase;
    period[0] = row_period;
    in_rows[0] = running & (row_period <= 4'(TAPS));
    if (row_phase >= 5'd10) begin
      phase[1] = row_phase - 5'd10;
      period[1] = row_period;
    end else begin
      phase[1] = row_phase + 5'd10;
      period[1] = row_period - 4'd1;
    end
    in_rows[1] = running & (row_period != 4'd0 || row_phase >= 5'd10) & (period[1] <= 4'(TAPS));
    for (int b = 0; b < 2; b++) begin
      pre_read[b] = in_rows[b] & (phase[b] == 5'd0) & (period[b] < 4'(TAPS));
      diag_token[b] = in_rows[b] & (phase[b] == 5'd0) & (period[b] != 4'd0);
      element_index[b] = 4'(phase[b] - 5'd13);
      element_row[b] = 3'(period[b]);
      element_read[b] = in_rows[b] & (phase[b] >= 5'd13) & (period[b] < 4'(TAPS))
                      & (5'(element_index[b]) < 5'(TAPS) - 5'(period[b]));
      if (TAPS == 8 && in_rows[b] && phase[b] == 5'd1 && period[b] == 4'd1) begin
        element_read[b] = 1'b1;
        element_index[b] = 4'd7;
        element_row[b] = 3'd0;
      end
    end
  end

  // Read tokens: factor reads for the row norm (pre) and for rotation
  typedef struct packed {
    logic       valid;
    logic       pre;
    logic       diag;
    logic       branch;
    logic [2:0] row;
    logic [3:0] column;
    logic       write_ok;
    logic [5:0] address;
  } token_t;

  token_t     read_token;
  token_t     diag_new;
  token_t     read_line [1:4];
  token_t     diag_line [1:4];
  token_t     rotate_line [0:2];
  logic [1:0] row_ident;
  logic [5:0] read_address [2];
  logic [63:0] read_data [2];

  always_comb begin
    read_token = '0;
    diag_new = '0;
    for (int b = 0; b < 2; b++) begin
      if (pre_read[b]) begin
        read_token.valid = 1'b1;
        read_token.pre = 1'b1;
        read_token.branch = 1'(b);
        read_token.row = 3'(period[b]);
        read_token.address = ROW_BASE[3'(period[b])];
      end
      if (element_read[b]) begin
        read_token.valid = 1'b1;
        read_token.branch = 1'(b);
        read_token.row = element_row[b];
        read_token.write_ok = active[b] & !row_ident[b];
        if (5'(element_index[b]) == 5'(TAPS - 1) - 5'(element_row[b])) begin
          read_token.column = 4'd8;
          read_token.address = Z_BASE + 6'(element_row[b]);
        end else begin
          read_token.column = 4'(element_row[b]) + element_index[b] + 4'd1;
          read_token.address = ROW_BASE[element_row[b]] + 6'(element_index[b]) + 6'd1;
        end
      end
      if (diag_token[b]) begin
        diag_new.valid = 1'b1;
        diag_new.diag = 1'b1;
        diag_new.branch = 1'(b);
        diag_new.row = 3'(period[b] - 4'd1);
        diag_new.column = 4'(period[b] - 4'd1);
        diag_new.write_ok = active[b] & !row_ident[b];
        diag_new.address = ROW_BASE[3'(period[b] - 4'd1)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      read_line <= '{default: '0};
      diag_line <= '{default: '0};
      rotate_line <= '{default: '0};
    end else begin
      read_line[1] <= read_token;
      diag_line[1] <= diag_new;
      for (int stage = 2; stage <= 4; stage++) begin
        read_line[stage] <= read_line[stage - 1];
        diag_line[stage] <= diag_line[stage - 1];
      end
      if (diag_line[4].valid) begin
        rotate_line[0] <= diag_line[4];
      end else if (read_line[4].valid && !read_line[4].pre) begin
        rotate_line[0] <= read_line[4];
      end else begin
        rotate_line[0] <= '0;
      end
      for (int stage = 1; stage <= 2; stage++) begin
        rotate_line[stage] <= rotate_line[stage - 1];
      end
    end
  end

  // Back-substitution sequencing, per branch
  logic [3:0]        back_phase [2];
  logic signed [4:0] back_column [2];
  logic [1:0]        back_run;
  logic [1:0]        back_active;
  logic signed [4:0] fifo_row [2];
  logic signed [4:0] fifo_column [2];
  logic [1:0]        fifo_issue;
  logic [1:0]        fifo_loaded;
  logic [2:0]        fifo_row_loaded [2];
  logic [2:0]        fifo_column_loaded [2];
  logic [1:0]        back_scale;
  logic [1:0]        back_critical_read;
  logic [1:0]        back_weight;
  logic [1:0]        back_inverse_read;
  logic [5:0]        back_address [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      back_active[b] = back_run[b] & running;
      back_scale[b] = back_active[b] & (back_phase[b] == 4'd0) & (back_column[b] < 5'(TAPS));
      back_critical_read[b] = back_active[b] & (back_phase[b] == 4'd4) & (back_column[b] >= 5'sd1)
                            & (back_column[b] < 5'(TAPS));
      back_weight[b] = back_active[b] & (back_phase[b] == 4'd5) & (back_column[b] < 5'(TAPS));
      back_inverse_read[b] = back_active[b] & (back_phase[b] == 4'd9) & (back_column[b] >= 5'sd1);
      fifo_issue[b] = back_active[b] & (back_phase[b] >= 4'd5) & (back_phase[b] <= 4'd8)
                    & (back_column[b] >= 5'sd1) & (back_column[b] < 5'(TAPS))
                    & (fifo_column[b] >= 5'sd2) & (fifo_column[b] >= back_column[b]);
      back_address[b] = '0;
      if (back_critical_read[b]) begin
        back_address[b] = ROW_BASE[3'(back_column[b] - 5'sd1)] + 6'd1;
      end
      if (fifo_issue[b]) begin
        back_address[b] = ROW_BASE[3'(fifo_row[b])] + 6'(fifo_column[b] - fifo_row[b]);
      end
      if (back_inverse_read[b]) begin
        back_address[b] = INVERSE_BASE + 6'(back_column[b] - 5'sd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      back_run <= '0;
      fifo_loaded <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (step == 9'(BACK_START - 2 + 5 * b)) begin
          back_run[b] <= active[b];
          back_phase[b] <= 4'd9;
          back_column[b] <= 5'(TAPS);
          fifo_column[b] <= 5'(TAPS - 1);
          fifo_row[b] <= 5'(TAPS - 3);
        end else if (back_run[b]) begin
          if (back_phase[b] == 4'd9) begin
            back_phase[b] <= '0;
            back_column[b] <= back_column[b] - 5'sd1;
          end else begin
            back_phase[b] <= back_phase[b] + 4'd1;
          end
          if (back_column[b] == 5'sd0 && back_phase[b] == 4'd5) begin
            back_run[b] <= 1'b0;
          end
        end
        if (fifo_issue[b]) begin
          if (fifo_row[b] == 5'sd0) begin
            fifo_column[b] <= fifo_column[b] - 5'sd1;
            fifo_row[b] <= fifo_column[b] - 5'sd3;
          end else begin
            fifo_row[b] <= fifo_row[b] - 5'sd1;
          end
        end
        fifo_loaded[b] <= fifo_issue[b];
        fifo_row_loaded[b] <= 3'(fifo_row[b]);
        fifo_column_loaded[b] <= 3'(fifo_column[b]);
      end
    end
  end

  // Factor memories and their write ports
  logic        init_run;
  logic [5:0]  init_address;
  logic [15:0] delta_hold;
  logic        write_enable [2];
  logic [5:0]  write_address [2];
  logic [63:0] write_data [2];
  logic        read_enable [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_enable[b] = 1'b0;
      read_address[b] = '0;
      if (read_token.valid && read_token.branch == 1'(b)) begin
        read_enable[b] = 1'b1;
        read_address[b] = read_token.address;
      end
      if (back_critical_read[b] || fifo_issue[b] || back_inverse_read[b]) begin
        read_enable[b] = 1'b1;
        read_address[b] = back_address[b];
      end
    end
  end

  pimc_factor_ram u_factor0 (
    .clk           (clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0])
  );

  pimc_factor_ram u_factor1 (
    .clk           (clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1])
  );

  function automatic logic [63:0] pack_word(input logic signed [23:0] real_part,
                                            input logic signed [23:0] imag_part);
    return {32'(imag_part), 32'(real_part)};
  endfunction

  function automatic logic is_diagonal(input logic [5:0] address);
    is_diagonal = 1'b0;
    for (int r = 0; r < 8; r++) begin
      if (address == ROW_BASE[r]) begin
        is_diagonal = 1'b1;
      end
    end
  endfunction

  // Reciprocal square root and coefficient path signals, declared ahead of the write port
  typedef struct packed {
    logic       valid;
    logic       branch;
    logic [2:0] row;
    logic       selected;
  } row_token_t;

  row_token_t         row_line [0:8];
  logic [8:4]         ident_line;
  logic [17:0]        root_g;
  logic signed [5:0]  root_sh;

  // Rotation results
  logic signed [23:0] element_out_re;
  logic signed [23:0] element_out_im;
  logic signed [23:0] vector_out_re;
  logic signed [23:0] vector_out_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_run <= 1'b0;
      write_enable <= '{default: 1'b0};
    end else begin
      if (release_start) begin
        init_run <= 1'b1;
        init_address <= '0;
        delta_hold <= delta;
      end else if (init_run) begin
        init_run <= init_address != 6'd63;
        init_address <= init_address + 6'd1;
      end
      for (int b = 0; b < 2; b++) begin
        write_enable[b] <= 1'b0;
        if (init_run) begin
          write_enable[b] <= 1'b1;
          write_address[b] <= init_address;
          write_data[b] <= is_diagonal(init_address) ? 64'(delta_hold) : '0;
        end
        if (running && row_line[8].valid && row_line[8].branch == 1'(b)) begin
          write_enable[b] <= active[b];
          write_address[b] <= INVERSE_BASE + 6'(row_line[8].row);
          write_data[b] <= ident_line[8] ? '0 : {32'(root_sh), 14'd0, root_g};
        end
        if (running && rotate_line[2].valid && rotate_line[2].branch == 1'(b)) begin
          write_enable[b] <= rotate_line[2].write_ok;
          write_address[b] <= rotate_line[2].address;
          if (rotate_line[2].diag) begin
            write_data[b] <= pack_word(element_out_re, 24'sd0);
          end else begin
            write_data[b] <= pack_word(element_out_re, element_out_im);
          end
        end
      end
    end
  end

  // Forgetting: b = RND(beta * r, 16) on the read word
  logic signed [23:0] read_re;
  logic signed [23:0] read_im;
  logic signed [40:0] forget_re;
  logic signed [40:0] forget_im;
  logic signed [23:0] bj_re;
  logic signed [23:0] bj_im;
  logic signed [23:0] brh [2];

  always_ff @(posedge clk) begin
    read_re <= read_data[read_line[1].branch][23:0];
    read_im <= read_data[read_line[1].branch][55:32];
  end

  pimc_rls_multiply #(
    .A_WIDTH (24),
    .B_WIDTH (17)
  ) u_forget_re (
    .clk     (clk),
    .a       (read_re),
    .b       ($signed({1'b0, beta_hold})),
    .product (forget_re)
  );

  pimc_rls_multiply #(
    .A_WIDTH (24),
    .B_WIDTH (17)
  ) u_forget_im (
    .clk     (clk),
    .a       (read_im),
    .b       ($signed({1'b0, beta_hold})),
    .product (forget_im)
  );

  assign bj_re = 24'((forget_re + 41'sd32768) >>> 16);
  assign bj_im = 24'((forget_im + 41'sd32768) >>> 16);

  // Wide multipliers: row norm and floor square in the row loop, back-substitution products after it
  logic signed [23:0] wide_a [4];
  logic signed [23:0] wide_b [4];
  logic signed [47:0] wide_product [4];
  logic [47:0]        norm;
  logic [31:0]        floor_square;
  logic               mac_valid [1:3];
  logic               mac_branch [1:3];
  logic [2:0]         mac_row [1:3];

  for (genvar lane = 0; lane < 4; lane++) begin : g_wide
    pimc_rls_multiply #(
      .A_WIDTH (24),
      .B_WIDTH (24)
    ) u_multiply (
      .clk     (clk),
      .a       (wide_a[lane]),
      .b       (wide_b[lane]),
      .product (wide_product[lane])
    );
  end

  // Scaling unit: c and s in the row loop, w in the back-substitution
  logic               scale_start;
  logic               scale_narrow;
  logic signed [23:0] scale_value [3];
  logic [17:0]        scale_g;
  logic signed [5:0]  scale_sh;
  logic signed [23:0] scale_result [3];

  pimc_rls_scale u_scale (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (scale_start),
    .narrow (scale_narrow),
    .value  (scale_value),
    .g      (scale_g),
    .sh     (scale_sh),
    .result (scale_result)
  );

  // Back-substitution state
  logic signed [ACC_WIDTH-1:0] acc_re [2][8];
  logic signed [ACC_WIDTH-1:0] acc_im [2][8];
  logic signed [23:0]          w_re [2][8];
  logic signed [23:0]          w_im [2][8];
  logic signed [15:0]          weight_re [2][8];
  logic signed [15:0]          weight_im [2][8];

  function automatic logic signed [23:0] saturate_acc(input logic signed [ACC_WIDTH-1:0] value);
    logic signed [ACC_WIDTH-17:0] shifted;
    shifted = (ACC_WIDTH - 16)'(value >>> 16);
    if (shifted > (ACC_WIDTH - 16)'(8388607)) begin
      return 24'sd8388607;
    end else if (shifted < -(ACC_WIDTH - 16)'(8388608)) begin
      return -24'sd8388608;
    end
    return 24'(shifted);
  endfunction

  function automatic logic signed [15:0] weight_of(input logic signed [23:0] value);
    logic signed [20:0] rounded;
    rounded = 21'((25'(value) + 25'sd8) >>> 4);
    if (rounded > 21'sd32767) begin
      return 16'sd32767;
    end else if (rounded < -21'sd32768) begin
      return -16'sd32768;
    end
    return 16'(rounded);
  endfunction

  logic signed [23:0] num_re [2];
  logic signed [23:0] num_im [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      num_re[b] = saturate_acc(acc_re[b][3'(back_column[b])]);
      num_im[b] = saturate_acc(acc_im[b][3'(back_column[b])]);
    end
  end

  // Operand loads: wide multipliers, scaling unit, rotation
  logic signed [23:0] rotate_bj_re;
  logic signed [23:0] rotate_bj_im;
  logic signed [23:0] rotate_v_re;
  logic signed [23:0] rotate_v_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_line <= '{default: '0};
      mac_valid <= '{default: 1'b0};
      scale_start <= 1'b0;
      row_ident <= '0;
    end else begin

      // Row norm entry, four cycles after the diagonal read
      row_line[0] <= '0;
      if (running && read_line[4].valid && read_line[4].pre) begin
        row_line[0].valid <= 1'b1;
        row_line[0].branch <= read_line[4].branch;
        row_line[0].row <= read_line[4].row;
        row_line[0].selected <= row_term[read_line[4].branch][read_line[4].row] != '0;
      end
      for (int stage = 1; stage <= 8; stage++) begin
        row_line[stage] <= running ? row_line[stage - 1] : '0;
      end

      // Identity rows skip the rotation and get a zero inverse
      if (row_line[3].valid) begin
        row_ident[row_line[3].branch] <= !row_line[3].selected || norm < 48'(floor_square) || norm == '0;
      end

      // Back-substitution products
      mac_valid[1] <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        if ((back_weight[b] && back_column[b] >= 5'sd1) || fifo_loaded[b]) begin
          mac_valid[1] <= 1'b1;
        end
      end
      mac_valid[2] <= mac_valid[1];
      mac_valid[3] <= mac_valid[2];

      // Scaling unit start
      scale_start <= (row_line[8].valid & running) | (back_scale != '0);
    end
  end

  always_ff @(posedge clk) begin

    // Wide operands
    if (running && step == 9'd1) begin
      wide_a[3] <= 24'(floor_hold);
      wide_b[3] <= 24'(floor_hold);
    end
    if (running && read_line[4].valid && read_line[4].pre) begin
      wide_a[0] <= bj_re;
      wide_b[0] <= bj_re;
      wide_a[1] <= v_re[read_line[4].branch][read_line[4].row];
      wide_b[1] <= v_re[read_line[4].branch][read_line[4].row];
      wide_a[2] <= v_im[read_line[4].branch][read_line[4].row];
      wide_b[2] <= v_im[read_line[4].branch][read_line[4].row];
      brh[read_line[4].branch] <= bj_re;
    end
    for (int b = 0; b < 2; b++) begin
      if (back_weight[b] && back_column[b] >= 5'sd1) begin
        wide_a[0] <= read_data[b][23:0];
        wide_a[1] <= read_data[b][55:32];
        wide_a[2] <= read_data[b][23:0];
        wide_a[3] <= read_data[b][55:32];
        wide_b[0] <= scale_result[0];
        wide_b[1] <= scale_result[1];
        wide_b[2] <= scale_result[1];
        wide_b[3] <= scale_result[0];
      end
      if (fifo_loaded[b]) begin
        wide_a[0] <= read_data[b][23:0];
        wide_a[1] <= read_data[b][55:32];
        wide_a[2] <= read_data[b][23:0];
        wide_a[3] <= read_data[b][55:32];
        wide_b[0] <= w_re[b][fifo_column_loaded[b]];
        wide_b[1] <= w_im[b][fifo_column_loaded[b]];
        wide_b[2] <= w_im[b][fifo_column_loaded[b]];
        wide_b[3] <= w_re[b][fifo_column_loaded[b]];
      end
    end
    for (int b = 0; b < 2; b++) begin
      if ((back_weight[b] && back_column[b] >= 5'sd1) || fifo_loaded[b]) begin
        mac_branch[1] <= 1'(b);
        mac_row[1] <= fifo_loaded[b] ? fifo_row_loaded[b] : 3'(back_column[b] - 5'sd1);
      end
    end
    mac_branch[2] <= mac_branch[1];
    mac_branch[3] <= mac_branch[2];
    mac_row[2] <= mac_row[1];
    mac_row[3] <= mac_row[2];

    // Row norm and floor square
    norm <= 48'(wide_product[0]) + 48'(wide_product[1]) + 48'(wide_product[2]);
    if (running && step == 9'd4) begin
      floor_square <= 32'(wide_product[3]);
    end
    ident_line[4] <= !row_line[3].selected || norm < 48'(floor_square) || norm == '0;
    for (int stage = 5; stage <= 8; stage++) begin
      ident_line[stage] <= ident_line[stage - 1];
    end

    // Scaling unit operands
    if (row_line[8].valid) begin
      scale_narrow <= 1'b1;
      scale_value <= '{wide_a[0], wide_a[1], wide_a[2]};
      scale_g <= root_g;
      scale_sh <= root_sh;
    end
    for (int b = 0; b < 2; b++) begin
      if (back_scale[b]) begin
        scale_narrow <= 1'b0;
        scale_value <= '{num_re[b], num_im[b], 24'sd0};
        scale_g <= read_data[b][17:0];
        scale_sh <= read_data[b][37:32];
      end
    end

    // Rotation operands
    if (diag_line[4].valid) begin
      rotate_bj_re <= brh[diag_line[4].branch];
      rotate_bj_im <= '0;
      rotate_v_re <= v_re[diag_line[4].branch][diag_line[4].row];
      rotate_v_im <= v_im[diag_line[4].branch][diag_line[4].row];
    end else begin
      rotate_bj_re <= bj_re;
      rotate_bj_im <= bj_im;
      if (read_line[4].column == 4'd8) begin
        rotate_v_re <= vz_re[read_line[4].branch];
        rotate_v_im <= vz_im[read_line[4].branch];
      end else begin
        rotate_v_re <= v_re[read_line[4].branch][3'(read_line[4].column)];
        rotate_v_im <= v_im[read_line[4].branch][3'(read_line[4].column)];
      end
    end
  end

  // Reciprocal square root of the row norm
  pimc_rsqrt u_rsqrt (
    .clk (clk),
    .a   (norm),
    .g   (root_g),
    .sh  (root_sh)
  );

  // Rotation
  pimc_givens_unit u_givens (
    .clk            (clk),
    .c              (18'(scale_result[0])),
    .s_re           (18'(scale_result[1])),
    .s_im           (18'(scale_result[2])),
    .element_re     (rotate_bj_re),
    .element_im     (rotate_bj_im),
    .vector_re      (rotate_v_re),
    .vector_im      (rotate_v_im),
    .element_out_re (element_out_re),
    .element_out_im (element_out_im),
    .vector_out_re  (vector_out_re),
    .vector_out_im  (vector_out_im)
  );

  // Row inputs: snapshot, compaction into rows, rotated columns
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (take) begin
        for (int term = 0; term < 8; term++) begin
          v_re[b][term] <= 24'($signed(snap_x[b][32 * term +: 16])) <<< 1;
          v_im[b][term] <= 24'($signed(snap_x[b][32 * term + 16 +: 16])) <<< 1;
        end
        vz_re[b] <= 24'($signed(snap_y[b][15:0])) <<< 1;
        vz_im[b] <= 24'($signed(snap_y[b][31:16])) <<< 1;
      end else if (running && step == 9'd1) begin
        for (int r = 0; r < TAPS; r++) begin
          v_re[b][r] <= '0;
          v_im[b][r] <= '0;
          for (int term = 0; term < 8; term++) begin
            if (row_term[b][r][term]) begin
              v_re[b][r] <= v_re[b][term];
              v_im[b][r] <= v_im[b][term];
            end
          end
        end
      end else if (running && rotate_line[2].valid && rotate_line[2].branch == 1'(b)
                   && rotate_line[2].write_ok && !rotate_line[2].diag) begin
        if (rotate_line[2].column == 4'd8) begin
          vz_re[b] <= vector_out_re;
          vz_im[b] <= vector_out_im;
        end else begin
          v_re[b][3'(rotate_line[2].column)] <= vector_out_re;
          v_im[b][3'(rotate_line[2].column)] <= vector_out_im;
        end
      end
    end
  end

  // Accumulators: z[r] from the rotation, then the back-substitution products
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (running && rotate_line[2].valid && rotate_line[2].branch == 1'(b)
          && rotate_line[2].column == 4'd8) begin
        acc_re[b][rotate_line[2].row] <= (ACC_WIDTH'(element_out_re) <<< 16) + ACC_WIDTH'(32768);
        acc_im[b][rotate_line[2].row] <= (ACC_WIDTH'(element_out_im) <<< 16) + ACC_WIDTH'(32768);
      end
      if (mac_valid[3] && mac_branch[3] == 1'(b)) begin
        acc_re[b][mac_row[3]] <= acc_re[b][mac_row[3]] - ACC_WIDTH'(wide_product[0])
                                 + ACC_WIDTH'(wide_product[1]);
        acc_im[b][mac_row[3]] <= acc_im[b][mac_row[3]] - ACC_WIDTH'(wide_product[2])
                                 - ACC_WIDTH'(wide_product[3]);
      end
    end
  end

  // Solutions and weights
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (back_weight[b]) begin
        w_re[b][3'(back_column[b])] <= scale_result[0];
        w_im[b][3'(back_column[b])] <= scale_result[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || release_start) begin
      for (int b = 0; b < 2; b++) begin
        for (int term = 0; term < 8; term++) begin
          weight_re[b][term] <= '0;
          weight_im[b][term] <= '0;
        end
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (running && step == 9'(BACK_START - 2 + 5 * b) && active[b]) begin
          for (int term = 0; term < 8; term++) begin
            weight_re[b][term] <= '0;
            weight_im[b][term] <= '0;
          end
        end
        if (back_weight[b]) begin
          for (int term = 0; term < 8; term++) begin
            if (row_term[b][3'(back_column[b])][term]) begin
              weight_re[b][term] <= weight_of(scale_result[0]);
              weight_im[b][term] <= weight_of(scale_result[1]);
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int term = 0; term < 8; term++) begin
      weight0[32 * term +: 32] = {weight_im[0][term], weight_re[0][term]};
      weight1[32 * term +: 32] = {weight_im[1][term], weight_re[1][term]};
    end
  end

endmodule
