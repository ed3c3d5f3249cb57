// QR-RLS engine of one partition. Once a frame we fold the snapshot row of each
// updating branch into that branch's triangular factor with complex Givens
// rotations, then solve R w = z by back-substitution on the new tap weights and
// present them with a load strobe 288 cycles after the frame pulse. Both
// branches share the boundary path, where one three-lane product unit forms
// br, the row norm, c and s, and cb and sb in turn. They also share one rotation
// unit, whose twelve 20 x 16 products also form the back-substitution sums,
// two branches at a time.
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

  // Factor memory map, one pimc_factor_ram per branch. A word holds the real part
  // in bits 19:0 and the imaginary part in bits 39:20. The z word of row r also
  // holds the row inverse: g in bits 57:40 and k = 17 + sh / 2 in bits 62:58.
  //
  //   address  content
  //   0-35     R[r][j] for j >= r, row by row at ROW_BASE[r] + j - r
  //   36-43    z[r] and the inverse of row r at 36 + r
  //   48-56    rotated row inputs of the other branch by slot (term t at 48 + t,
  //            y at 56)
  //
  // A branch reads and writes the other branch's macro only in the half of the
  // row window where that branch leaves it idle, so the row inputs need no
  // flops beyond the snapshot.
  //
  // Cycle table, in steps from the processing start (frame pulse + 26). Row r of
  // branch b starts at B = 20 r + 10 b.
  //
  //   step        row r of branch b
  //   B           read R[r][r]
  //   B+2         br = RND(beta R[r][r], 16) in the product unit, held from B+5
  //   B+6         row 0 only: x_0 from the inputs into next_re/next_im
  //   B+7         load br and x_r, and their Booth digits
  //   B+8         row norm in the product unit, a ready at B+10
  //   B+10        identity test against RLS_FLOOR^2, reciprocal square root
  //   B+14        g and k ready and held
  //   B+16        c and s in the product unit, ready at B+19
  //   B+17        g (zero for an identity row) and k held for the z word
  //   B+20        cb and sb in the product unit
  //   B+22        Booth digits of c, s, cb, sb (or of the identity) registered
  //   B+21..B+29  read R[r][r+1..T-1], z[r], R[r][r], one a cycle
  //   B+23..B+31  rotate them, column r+1 first and the diagonal last
  //   B+25..B+33  write back; x_(r+1) is in next_re/next_im at B+26
  //
  // The product unit starts operations at B+2, B+8, B+16 and B+20, which differ
  // modulo 10, so the two branches never meet there. The row loop has one spare
  // step: x_(r+1) reaches next_re/next_im at B+26 and is loaded at B+27.
  //
  // Back-substitution of branch b starts at 20 (T-1) + 33 + 4 b. Row r needs the
  // weight W_(r+1) of the row below at step Y(r+1), and Y(r) = Y(r+1) + 8:
  //
  //   step        row r of branch b
  //   ..Y-3       read R[r][j] for j > r+1, products accumulate
  //   Y-2         read z[r] with the inverse
  //   Y-1         read R[r][r+1]
  //   Y           Booth digits of W_(r+1) straight from the product unit
  //   Y+3         row sum ready, num = SAT(RND(acc, 12), 20) and the inverse loaded
  //   Y+7         W_r ready, written to its term at Y+8
  //
  // For TAPS = 8 the last weight is written at step 242 (frame pulse + 268).

  localparam int ROW_STEPS = 20;
  localparam int BACK_START = ROW_STEPS * (TAPS - 1) + 33;
  localparam int BACK_OFFSET = 4;
  localparam int START_COUNT = 25;
  localparam int LOAD_COUNT = 31;
  localparam logic [5:0] Z_BASE = 6'd36;
  localparam logic [5:0] INPUT_BASE = 6'd48;

  function automatic logic [5:0] row_base(input int row);
    return 6'(8 * row - row * (row - 1) / 2);
  endfunction


  // Local step at which W of each row is ready, row TAPS meaning the start
  function automatic logic [8:0][7:0] ready_table();
    logic [8:0][7:0] table_value;
    int              ready;
    table_value = '0;
    ready = 1;
    table_value[TAPS] = 8'(ready);
    for (int row = 7; row >= 0; row--) begin
      if (row < TAPS) begin
        ready = ready + 8;
        table_value[row] = 8'(ready);
      end
    end
    return table_value;
  endfunction

  localparam logic [8:0][7:0] READY = ready_table();
  localparam int LAST_STEP = BACK_START + BACK_OFFSET + int'(READY[0]) + 1;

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

  // Snapshot
  logic [1:0]  update;
  logic [1:0]  active;
  logic [26:0] beta_digits;
  logic [26:0] beta_next;
  logic [15:0] floor_hold;
  logic [1:0][7:0] mask_hold;
  logic [1:0][7:0] mask_in;

  assign mask_in = {mask1, mask0};

  // Selected terms: the first TAPS set bits of the mask
  function automatic logic [7:0] first_set(input logic [7:0] mask);
    logic [3:0] seen;
    first_set = '0;
    seen = '0;
    for (int term = 0; term < 8; term++) begin
      if (mask[term] && seen < 4'(TAPS)) begin
        first_set[term] = 1'b1;
      end
      if (mask[term]) begin
        seen = seen + 4'd1;
      end
    end
  endfunction

  pimc_rls_encode #(
    .WIDTH (17)
  ) u_beta_encode (
    .value  ({1'b0, beta}),
    .negate (1'b0),
    .digits (beta_next)
  );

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
      beta_digits <= beta_next;
      floor_hold <= floor_value;
      mask_hold <= mask_in;
    end
  end

  // Processing steps and the row clock of branch 0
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
        if (row_period != 4'hf) begin
          row_period <= row_period + 4'd1;
        end
      end else begin
        row_phase <= row_phase + 5'd1;
      end
    end
  end

  // Row order: selected terms ascending, then the others ascending, so that
  // rows beyond the selection take the zeroed inputs of unselected terms
  logic [1:0][7:0][2:0] row_term;
  logic [1:0][3:0]      row_count;
  logic [1:0][7:0][2:0] order;
  logic [1:0][3:0]      selected_count;
  logic [1:0][7:0][3:0] position;

  logic [1:0][7:0]      chosen;
  logic [1:0][7:0][3:0] below;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      chosen[b] = first_set(mask_hold[b]);
      selected_count[b] = '0;
      for (int term = 0; term < 8; term++) begin
        selected_count[b] = selected_count[b] + 4'(chosen[b][term]);
      end
      for (int term = 0; term < 8; term++) begin
        below[b][term] = '0;
        for (int lower = 0; lower < term; lower++) begin
          below[b][term] = below[b][term] + 4'(chosen[b][lower]);
        end
        if (chosen[b][term]) begin
          position[b][term] = below[b][term];
        end else begin
          position[b][term] = selected_count[b] + 4'(term) - below[b][term];
        end
      end
      for (int row = 0; row < 8; row++) begin
        order[b][row] = '0;
        for (int term = 0; term < 8; term++) begin
          if (position[b][term] == 4'(row)) begin
            order[b][row] = order[b][row] | 3'(term);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running && step == 9'd0) begin
      row_term <= order;
      row_count <= selected_count;
    end
  end

  // Row loop events per branch (branch 1 runs 10 steps late)
  logic [1:0][4:0] phase;
  logic [1:0][3:0] period;
  logic [1:0]      in_rows;
  logic [1:0]      rho_read;
  logic [1:0]      bound_load;
  logic [1:0]      ident_test;
  logic [1:0]      root_take;
  logic [1:0]      scale_start;
  logic [1:0]      beta_start;
  logic [1:0]      hold_write;
  logic [1:0]      encode_row;
  logic [1:0]      element_read;
  logic [1:0][4:0] element_index;
  logic [1:0][2:0] element_row;

  always_comb begin
    phase[0] = row_phase;
    period[0] = row_period;
    in_rows[0] = running & active[0];
    if (row_phase >= 5'd10) begin
      phase[1] = row_phase - 5'd10;
      period[1] = row_period;
    end else begin
      phase[1] = row_phase + 5'd10;
      period[1] = row_period - 4'd1;
    end
    in_rows[1] = running & active[1] & (row_period != 4'd0 || row_phase >= 5'd10);
    for (int b = 0; b < 2; b++) begin
      rho_read[b] = in_rows[b] & (phase[b] == 5'd0) & (period[b] < 4'(TAPS));
      bound_load[b] = in_rows[b] & (phase[b] == 5'd7) & (period[b] < 4'(TAPS));
      ident_test[b] = in_rows[b] & (phase[b] == 5'd10) & (period[b] < 4'(TAPS));
      root_take[b] = in_rows[b] & (phase[b] == 5'd14) & (period[b] < 4'(TAPS));
      scale_start[b] = in_rows[b] & (phase[b] == 5'd15) & (period[b] < 4'(TAPS));
      hold_write[b] = in_rows[b] & (phase[b] == 5'd17) & (period[b] < 4'(TAPS));
      beta_start[b] = in_rows[b] & (phase[b] == 5'd19) & (period[b] < 4'(TAPS));
      encode_row[b] = in_rows[b] & (phase[b] == 5'd2) & (period[b] >= 4'd1) & (period[b] <= 4'(TAPS));
      element_row[b] = 3'(period[b] - 4'd1);
      element_index[b] = phase[b] - 5'd1;
      element_read[b] = in_rows[b] & (period[b] >= 4'd1) & (period[b] <= 4'(TAPS)) & (phase[b] >= 5'd1)
                      & (element_index[b] <= 5'(TAPS) - 5'(element_row[b]));
    end
  end

  // Element tokens: one factor word through read, operand, tree, sum and write
  localparam logic [1:0] KIND_COLUMN = 2'd0;
  localparam logic [1:0] KIND_Z = 2'd1;
  localparam logic [1:0] KIND_DIAGONAL = 2'd2;

  logic           read_valid;
  logic           read_side;
  logic [1:0]     read_kind;
  logic [3:0]     read_slot;
  logic [5:0]     read_word;
  logic           read_first;
  logic           read_stored;
  logic [4:1]      element_valid;
  logic [4:1]      element_branch;
  logic [4:1][1:0] element_kind;
  logic [4:1][3:0] element_slot;
  logic [4:1][5:0] element_address;
  logic [4:1]      element_first;

  always_comb begin
    read_valid = 1'b0;
    read_side = 1'b0;
    read_kind = KIND_COLUMN;
    read_slot = '0;
    read_word = '0;
    read_first = 1'b0;
    read_stored = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (element_read[b]) begin
        read_valid = 1'b1;
        read_side = 1'(b);
        read_stored = element_row[b] != 3'd0;
        read_first = element_index[b] == 5'd0 && 5'(element_row[b]) < 5'(TAPS - 1);
        if (element_index[b] == 5'(TAPS) - 5'(element_row[b])) begin
          read_kind = KIND_DIAGONAL;
          read_slot = 4'(row_term[b][element_row[b]]);
          read_word = row_base_of(element_row[b]);
        end else if (element_index[b] == 5'(TAPS - 1) - 5'(element_row[b])) begin
          read_kind = KIND_Z;
          read_slot = 4'd8;
          read_word = Z_BASE + 6'(element_row[b]);
        end else begin
          read_slot = 4'(row_term[b][3'(element_row[b] + 3'(element_index[b]) + 3'd1)]);
          read_word = row_base_of(element_row[b]) + 6'(element_index[b]) + 6'd1;
        end
      end
    end
  end

  function automatic logic [5:0] row_base_of(input logic [2:0] row);
    logic [5:0] base;
    base = '0;
    for (int r = 0; r < 8; r++) begin
      if (row == 3'(r)) begin
        base = row_base(r);
      end
    end
    return base;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || !running || release_start) begin
      element_valid <= '0;
    end else begin
      element_valid <= {element_valid[3:1], read_valid};
    end
    element_branch <= {element_branch[3:1], read_side};
    element_kind <= {element_kind[3:1], read_kind};
    element_slot <= {element_slot[3:1], read_slot};
    element_address <= {element_address[3:1], read_word};
    element_first <= {element_first[3:1], read_first};
  end

  // Diagonal reads for the forgetting factor
  logic       rho_any;
  logic       rho_branch;
  logic [5:0] rho_address;
  logic [4:1] rho_valid;

  assign rho_any = rho_read != '0;
  assign rho_branch = rho_read[1];
  assign rho_address = rho_read[1] ? row_base_of(3'(period[1])) : row_base_of(3'(period[0]));

  always_ff @(posedge clk) begin
    if (!rst_n || !running || release_start) begin
      rho_valid <= '0;
    end else begin
      rho_valid <= {rho_valid[3:1], rho_any};
    end
  end

  // Back-substitution reads, per branch in its own time
  localparam logic [1:0] BACK_OTHER = 2'd0;
  localparam logic [1:0] BACK_Z = 2'd1;
  localparam logic [1:0] BACK_CRITICAL = 2'd2;

  logic [1:0]           back_phase;
  logic [1:0][8:0]      back_local;
  logic [1:0]           fetch_valid;
  logic [1:0][2:0]      fetch_row;
  logic [1:0][3:0]      fetch_index;
  logic [1:0][1:0]      fetch_kind;
  logic [1:0][5:0]      fetch_address;
  logic [1:0][5:1]      back_valid;
  logic [1:0][1:0]      back_kind;
  logic [1:0][2:0]      back_column;
  logic [1:0][2:1]      back_first;
  logic [1:0][5:1]      back_last;
  logic [1:0][9:1][2:0] back_row;
  logic [1:0][9:6]      ready_valid;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      back_phase[b] = running & active[b] & (step >= 9'(BACK_START + BACK_OFFSET * b));
      back_local[b] = step - 9'(BACK_START + BACK_OFFSET * b);
      fetch_valid[b] = 1'b0;
      fetch_row[b] = '0;
      fetch_index[b] = '0;
      for (int r = 0; r < TAPS; r++) begin
        if (back_phase[b] && back_local[b] >= 9'(int'(READY[r + 1]) - (TAPS - r))
            && back_local[b] <= 9'(int'(READY[r + 1]) - 1)) begin
          fetch_valid[b] = 1'b1;
          fetch_row[b] = 3'(r);
          fetch_index[b] = 4'(9'(int'(READY[r + 1]) - 1) - back_local[b]);
        end
      end
      if (fetch_index[b] == 4'd1 || fetch_row[b] == 3'(TAPS - 1)) begin
        fetch_kind[b] = BACK_Z;
        fetch_address[b] = Z_BASE + 6'(fetch_row[b]);
      end else begin
        fetch_kind[b] = fetch_index[b] == 4'd0 ? BACK_CRITICAL : BACK_OTHER;
        fetch_address[b] = row_base_of(fetch_row[b]) + (fetch_index[b] == 4'd0 ? 6'd1 : 6'(fetch_index[b]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n || !running || release_start) begin
        back_valid[b] <= '0;
        ready_valid[b] <= '0;
      end else begin
        back_valid[b] <= {back_valid[b][4:1], fetch_valid[b]};
        ready_valid[b] <= {ready_valid[b][8:6], back_valid[b][5] & back_last[b][5]};
      end
      back_row[b] <= {back_row[b][8:1], fetch_row[b]};
      back_last[b] <= {back_last[b][4:1], fetch_index[b] == 4'd0};
      back_kind[b] <= fetch_kind[b];
      back_column[b] <= 3'(4'(fetch_row[b]) + fetch_index[b]);
      back_first[b] <= {back_first[b][1], fetch_index[b] == 4'(TAPS - 1) - 4'(fetch_row[b])};
    end
  end

  // Factor memories
  logic [1:0]       read_enable;
  logic [1:0][5:0]  read_address;
  logic [1:0][63:0] read_data;
  logic [1:0]       write_enable;
  logic [1:0][5:0]  write_address;
  logic [1:0][63:0] write_data;
  logic             read_branch;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_enable[b] = 1'b0;
      read_address[b] = '0;
      if (rho_any && rho_branch == 1'(b)) begin
        read_enable[b] = 1'b1;
        read_address[b] = rho_address;
      end
      if (read_valid && read_side == 1'(b)) begin
        read_enable[b] = 1'b1;
        read_address[b] = read_word;
      end
      if (read_valid && read_stored && read_side != 1'(b)) begin
        read_enable[b] = 1'b1;
        read_address[b] = INPUT_BASE + 6'(read_slot);
      end
      if (fetch_valid[b]) begin
        read_enable[b] = 1'b1;
        read_address[b] = fetch_address[b];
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

  always_ff @(posedge clk) begin
    read_branch <= rho_any ? rho_branch : read_side;
  end

  // Snapshot by term, slot 8 for y. Row 0 reads it through RND(x, 1), with
  // zero for the terms outside the selection, and later rows read the rotated
  // inputs from the other branch's macro.
  logic [1:0][8:0][15:0] snapshot_re;
  logic [1:0][8:0][15:0] snapshot_im;
  logic [1:0][19:0]      next_re;
  logic [1:0][19:0]      next_im;
  logic                  pick_branch;
  logic [3:0]            pick_slot;
  logic                  pick_stored;
  logic [15:0]           pick_re;
  logic [15:0]           pick_im;
  logic [19:0]           picked_re;
  logic [19:0]           picked_im;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (take) begin
        snapshot_re[b][8] <= b == 0 ? snap_y0[15:0] : snap_y1[15:0];
        snapshot_im[b][8] <= b == 0 ? snap_y0[31:16] : snap_y1[31:16];
        for (int slot = 0; slot < 8; slot++) begin
          snapshot_re[b][slot] <= b == 0 ? snap_x0[32*slot +: 16] : snap_x1[32*slot +: 16];
          snapshot_im[b][slot] <= b == 0 ? snap_x0[32*slot+16 +: 16] : snap_x1[32*slot+16 +: 16];
        end
      end
    end
  end

  // Row 0 takes x_0 from the snapshot into next_re/next_im at phase 6
  always_ff @(posedge clk) begin
    pick_branch <= read_side;
    pick_slot <= read_slot;
    pick_stored <= read_stored;
    for (int b = 0; b < 2; b++) begin
      if (in_rows[b] && phase[b] == 5'd5 && period[b] == 4'd0) begin
        pick_branch <= 1'(b);
        pick_slot <= 4'(row_term[b][0]);
        pick_stored <= 1'b0;
      end
    end
  end

  always_comb begin
    pick_re = '0;
    pick_im = '0;
    for (int b = 0; b < 2; b++) begin
      for (int slot = 0; slot < 9; slot++) begin
        if (pick_branch == 1'(b) && pick_slot == 4'(slot) && (slot == 8 || chosen[b][slot % 8])) begin
          pick_re = snapshot_re[b][slot];
          pick_im = snapshot_im[b][slot];
        end
      end
    end
    picked_re = 20'(($signed(pick_re) + 17'sd1) >>> 1);
    picked_im = 20'(($signed(pick_im) + 17'sd1) >>> 1);
    if (pick_stored) begin
      picked_re = read_data[!pick_branch][19:0];
      picked_im = read_data[!pick_branch][39:20];
    end
  end

  // Rotation results; the sums arrive without their low 12 bits
  logic [3:0][27:0] givens_sum;
  logic [3:0][19:0] rotated;

  function automatic logic [19:0] clamp_rotated(input logic [27:0] total);
    if (total[27:21] != '0 && total[27:21] != '1) begin
      return total[27] ? 20'h80000 : 20'h7ffff;
    end
    return total[21:2];
  endfunction

  function automatic logic [15:0] clamp_coefficient(input logic [21:0] value);
    if (value[21:15] != '0 && value[21:15] != '1) begin
      return value[21] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  function automatic logic [19:0] clamp_sum(input logic [27:0] total);
    if (total[27:19] != '0 && total[27:19] != '1) begin
      return total[27] ? 20'h80000 : 20'h7ffff;
    end
    return total[19:0];
  endfunction

  always_comb begin
    for (int tree = 0; tree < 4; tree++) begin
      rotated[tree] = clamp_rotated(givens_sum[tree]);
    end
  end

  logic             element_write;
  logic             element_side;

  assign element_write = element_valid[4];
  assign element_side = element_branch[4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (element_write && element_side == 1'(b) && element_first[4]) begin
        next_re[b] <= rotated[2];
        next_im[b] <= rotated[3];
      end
      if (in_rows[b] && phase[b] == 5'd6 && period[b] == 4'd0) begin
        next_re[b] <= picked_re;
        next_im[b] <= picked_im;
      end
    end
  end

  // Boundary operands: br and x_r for the norm, held for c and s; in the
  // back-substitution the row sum num
  logic [19:0]      bound_br;
  logic [19:0]      bound_re;
  logic [19:0]      bound_im;
  logic [2:0][39:0] product_total;
  logic [2:0][15:0] beta_clamped;
  logic [39:0]      norm;
  logic [31:0]      floor_square;
  logic [17:0]      root_g;
  logic [4:0]       root_k;
  logic [17:0]      scale_g;
  logic [4:0]       scale_k;
  logic             scale_wide;
  logic [2:0][15:0] scale_result;
  logic [1:0][22:0] inverse_hold;
  logic [1:0]       ident;

  logic             bound_enable;
  logic [2:0][19:0] bound_next;
  logic [19:0]      br_hold;

  logic [19:0]      element_re;
  logic [19:0]      element_im;
  logic [19:0]      vector_re;
  logic [19:0]      vector_im;
  logic [19:0]      element_re_complement;
  logic [19:0]      element_im_complement;
  logic [19:0]      vector_re_complement;
  logic [19:0]      vector_im_complement;

  assign element_re = ~element_re_complement;
  assign element_im = ~element_im_complement;
  assign vector_re = ~vector_re_complement;
  assign vector_im = ~vector_im_complement;

  always_comb begin
    bound_enable = 1'b0;
    bound_next = {bound_im, bound_re, bound_br};
    if (running && step == 9'd0) begin
      bound_enable = 1'b1;
      bound_next = {20'd0, 20'd0, 20'(floor_hold)};
    end
    for (int b = 0; b < 2; b++) begin
      if (bound_load[b]) begin
        bound_enable = 1'b1;
        bound_next = {next_im[b], next_re[b], br_hold};
      end
      if (back_valid[b][4] && back_last[b][4]) begin
        bound_enable = 1'b1;
        bound_next = {clamp_sum(givens_sum[2 * b + 1]), clamp_sum(givens_sum[2 * b]), bound_br};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bound_enable) begin
      {bound_im, bound_re, bound_br} <= bound_next;
    end
    if (rho_valid[4]) begin
      br_hold <= product_total[0][35:16];
    end
    if (running && step == 9'd3) begin
      floor_square <= norm[31:0];
    end
  end

  // Product unit set-up, one cycle ahead of each operation
  logic             norm_start;
  logic             rho_start;
  logic             coefficient_start;
  logic             back_start;
  logic             digit_enable;
  logic [2:0][19:0] digit_source;
  logic [2:0][29:0] norm_digits;
  logic [17:0]      g_source;
  logic [29:0]      g_digits;
  logic [2:0][29:0] digit_next;
  logic [2:0][29:0] product_digits;
  logic [2:0][29:0] product_digits_complement;
  logic             product_norm;
  logic             product_beta;
  logic             product_scale;
  logic [2:0][19:0] product_value;
  logic [2:0][19:0] product_value_complement;

  assign product_digits = ~product_digits_complement;
  assign product_value = ~product_value_complement;

  assign norm_start = (running && step == 9'd0) || bound_load != '0;
  assign rho_start = rho_valid[1];
  assign coefficient_start = beta_start != '0;
  assign back_start = (back_valid[0][4] & back_last[0][4]) | (back_valid[1][4] & back_last[1][4]);
  assign digit_enable = norm_start | rho_start | coefficient_start | scale_start != '0 | back_start;

  // Only the row norm uses these digits, so the back-substitution sum stays
  // off the encoder path
  assign digit_source = bound_load[1] ? {next_im[1], next_re[1], br_hold}
                      : bound_load[0] ? {next_im[0], next_re[0], br_hold}
                      : {40'd0, 20'(floor_hold)};

  for (genvar lane = 0; lane < 3; lane++) begin : g_norm_encode
    pimc_rls_encode #(
      .WIDTH (20)
    ) u_encode (
      .value  (digit_source[lane]),
      .negate (1'b0),
      .digits (norm_digits[lane])
    );
  end

  always_comb begin
    g_source = scale_g;
    for (int b = 0; b < 2; b++) begin
      if (back_valid[b][4] && back_last[b][4]) begin
        g_source = inverse_hold[b][17:0];
      end
    end
  end

  pimc_rls_encode #(
    .WIDTH (19)
  ) u_g_encode (
    .value  ({1'b0, g_source}),
    .negate (1'b0),
    .digits (g_digits)
  );

  always_comb begin
    if (norm_start) begin
      digit_next = norm_digits;
    end else if (rho_start || coefficient_start) begin
      digit_next = {3{3'b000, beta_digits}};
    end else begin
      digit_next = {3{g_digits}};
    end
  end

  always_ff @(posedge clk) begin
    if (digit_enable) begin
      product_digits_complement <= ~digit_next;
    end
    product_norm <= norm_start;
    product_beta <= rho_start | coefficient_start;
    product_scale <= scale_start != '0 || back_start;
  end

  // Multiplicands: rho for br, c and s for cb and sb, the boundary operands
  // otherwise. They are registered here because a select in front of the
  // Booth rows fans out to 60 bits.
  always_ff @(posedge clk) begin
    if (norm_start || back_start) begin
      product_value_complement <= ~bound_next;
    end else if (coefficient_start) begin
      for (int lane = 0; lane < 3; lane++) begin
        product_value_complement[lane] <= ~20'($signed(scale_result[lane]));
      end
    end else begin
      product_value_complement <= ~{bound_im, bound_re, rho_start ? read_data[read_branch][19:0] : bound_br};
    end
  end

  pimc_rls_scale u_scale (
    .clk    (clk),
    .value  (product_value),
    .digits (product_digits),
    .norm   (product_norm),
    .beta   (product_beta),
    .scale  (product_scale),
    .k      (scale_k),
    .wide   (scale_wide),
    .total  (product_total),
    .result (scale_result)
  );

  assign norm = product_total[0];

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      beta_clamped[lane] = clamp_coefficient(product_total[lane][37:16]);
    end
  end

  // Reciprocal square root
  pimc_rsqrt u_rsqrt (
    .clk (clk),
    .a   (norm),
    .g   (root_g),
    .k   (root_k)
  );

  // Identity rows: beyond the selection, or under the floor
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (ident_test[b]) begin
        ident[b] <= period[b] >= row_count[b] || norm < 40'(floor_square) || norm == '0;
      end
      if (hold_write[b]) begin
        inverse_hold[b] <= {scale_k, ident[b] ? 18'd0 : scale_g};
      end
      if (back_valid[b][1] && back_kind[b] == BACK_Z) begin
        inverse_hold[b] <= read_data[b][62:40];
      end
    end
  end

  // g and k: from the root in the row loop, from the row inverse in the
  // back-substitution
  always_ff @(posedge clk) begin
    scale_wide <= back_phase != '0;
    for (int b = 0; b < 2; b++) begin
      if (root_take[b]) begin
        scale_g <= root_g;
        scale_k <= root_k;
      end
      if (back_valid[b][4] && back_last[b][4]) begin
        scale_k <= inverse_hold[b][22:18];
      end
    end
  end

  // Tap weights by term. These registers, and the others that drive a port
  // of the engine or of a unit below it, hold the complement: the library flop
  // has only an inverted output, so the port is then driven without an
  // inverter.
  logic [1:0][7:0][15:0] weight_re;
  logic [1:0][7:0][15:0] weight_im;
  logic [1:0][7:0][15:0] weight_re_complement;
  logic [1:0][7:0][15:0] weight_im_complement;

  // A weight loads once a frame, so its clear is folded into the load
  // enable. Each term's 32 flops then share one enable and synthesis gives
  // them a clock gate, which a clear ahead of the enable would prevent.
  logic [1:0]      weight_clear;
  logic [1:0][7:0] weight_take;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      weight_clear[b] = !rst_n || release_start || (back_phase[b] && back_local[b] == 9'd0);
      for (int term = 0; term < 8; term++) begin
        weight_take[b][term] = ready_valid[b][9] && row_term[b][back_row[b][9]] == 3'(term);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int term = 0; term < 8; term++) begin
        if (weight_clear[b] || weight_take[b][term]) begin
          weight_re_complement[b][term] <= weight_clear[b] ? '1 : ~scale_result[1];
          weight_im_complement[b][term] <= weight_clear[b] ? '1 : ~scale_result[2];
        end
      end
    end
  end

  assign weight_re = ~weight_re_complement;
  assign weight_im = ~weight_im_complement;

  always_comb begin
    for (int term = 0; term < 8; term++) begin
      weight0[32 * term +: 32] = {weight_im[0][term], weight_re[0][term]};
      weight1[32 * term +: 32] = {weight_im[1][term], weight_re[1][term]};
    end
  end

  // Rotation operands: the factor word and the row input, or in the
  // back-substitution the factor words of branch 1 and branch 0
  always_ff @(posedge clk) begin
    if (back_valid[0][1] || back_valid[1][1]) begin
      element_re_complement <= ~read_data[1][19:0];
      element_im_complement <= ~read_data[1][39:20];
      vector_re_complement <= ~read_data[0][19:0];
      vector_im_complement <= ~read_data[0][39:20];
    end else begin
      element_re_complement <= ~read_data[read_branch][19:0];
      element_im_complement <= ~read_data[read_branch][39:20];
      vector_re_complement <= ~picked_re;
      vector_im_complement <= ~picked_im;
    end
  end

  // Coefficient digits, one set per tree pair: (cb, s) and (c, -sb) in the row
  // loop, (0, -W_re, W_im) of branch 0 and of branch 1 in the
  // back-substitution. The second tree of a pair negates slot 2 itself.
  logic [1:0][2:0][15:0] coefficient;
  logic [1:0][2:0]       coefficient_negate;
  logic [1:0][2:0][23:0] coefficient_digits;
  logic [1:0][2:0][23:0] digits;
  logic [1:0][2:0][23:0] digits_complement;

  assign digits = ~digits_complement;
  logic [1:0]            coefficient_load;

  logic                  identity;
  logic [1:0][15:0]      back_re;
  logic [1:0][15:0]      back_im;

  assign identity = encode_row[1] ? ident[1] : ident[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (back_kind[b] == BACK_Z) begin
        back_re[b] = 16'hf000;
        back_im[b] = '0;
      end else if (back_kind[b] == BACK_CRITICAL) begin
        back_re[b] = scale_result[1];
        back_im[b] = scale_result[2];
      end else begin
        back_re[b] = weight_re[b][row_term[b][back_column[b]]];
        back_im[b] = weight_im[b][row_term[b][back_column[b]]];
      end
    end
  end

  always_comb begin
    coefficient = '0;
    coefficient_negate = '0;
    coefficient_load = '0;
    if (encode_row != '0) begin
      coefficient_load = '1;
      if (identity) begin
        coefficient[0][0] = 16'd16384;
        coefficient[1][0] = 16'd16384;
      end else begin
        coefficient[0] = {scale_result[2], scale_result[1], beta_clamped[0]};
        coefficient[1] = {beta_clamped[2], beta_clamped[1], scale_result[0]};
      end
      coefficient_negate[1] = 3'b010;
    end
    for (int b = 0; b < 2; b++) begin
      if (back_valid[b][1]) begin
        coefficient_load[b] = 1'b1;
        coefficient[b] = {back_im[b], back_re[b], 16'd0};
        coefficient_negate[b] = 3'b010;
      end
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_coefficient
    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      pimc_rls_encode #(
        .WIDTH (16)
      ) u_encode (
        .value  (coefficient[pair][slot]),
        .negate (coefficient_negate[pair][slot]),
        .digits (coefficient_digits[pair][slot])
      );
    end

    always_ff @(posedge clk) begin
      if (coefficient_load[pair]) begin
        digits_complement[pair] <= ~coefficient_digits[pair];
      end
    end
  end

  // Rotation unit
  logic [1:0] accumulate;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      accumulate[b] = back_valid[b][2] & !back_first[b][2];
    end
  end

  pimc_givens_unit u_givens (
    .clk        (clk),
    .element_re (element_re),
    .element_im (element_im),
    .vector_re  (vector_re),
    .vector_im  (vector_im),
    .digits     (digits),
    .accumulate (accumulate),
    .narrow     (back_valid[0][2] | back_valid[1][2]),
    .sum        (givens_sum)
  );

  // Factor writes: delta I and zeros after a release; in the row loop the
  // rotated words, and the other branch's rotated inputs
  logic        init_run;
  logic [5:0]  init_address;
  logic [15:0] delta_hold;

  function automatic logic is_diagonal(input logic [5:0] address);
    is_diagonal = 1'b0;
    for (int r = 0; r < 8; r++) begin
      if (address == row_base(r)) begin
        is_diagonal = 1'b1;
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_run <= 1'b0;
    end else if (release_start) begin
      init_run <= 1'b1;
    end else if (init_address == 6'd63) begin
      init_run <= 1'b0;
    end
    if (release_start) begin
      init_address <= '0;
      delta_hold <= delta;
    end else if (init_run) begin
      init_address <= init_address + 6'd1;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_enable[b] = 1'b0;
      write_address[b] = element_address[4];
      write_data[b] = {24'd0, rotated[1], rotated[0]};
      if (element_kind[4] == KIND_Z) begin
        write_data[b] = {1'b0, inverse_hold[b], rotated[1], rotated[0]};
      end else if (element_kind[4] == KIND_DIAGONAL) begin
        write_data[b] = {44'd0, rotated[0]};
      end
      if (element_write && element_side == 1'(b)) begin
        write_enable[b] = 1'b1;
      end
      if (element_write && element_side != 1'(b) && element_kind[4] != KIND_DIAGONAL) begin
        write_enable[b] = 1'b1;
        write_address[b] = INPUT_BASE + 6'(element_slot[4]);
        write_data[b] = {24'd0, rotated[3], rotated[2]};
      end
      if (init_run) begin
        write_enable[b] = 1'b1;
        write_address[b] = init_address;
        write_data[b] = is_diagonal(init_address) ? 64'(delta_hold) : '0;
      end
    end
  end

endmodule
