// Lane receiver bench: lock at a given bit offset, descrambled payload,
// multiblock start, header-error and pilot-loss handling.
module tb_pimc_lane_rx;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [6:0]  offset;
  logic        corrupt_header = 1'b0;
  logic        corrupt_pilot = 1'b0;
  logic [65:0] lane_data;
  logic [31:0] block_number;
  logic [63:0] payload;
  logic        mb_start;
  logic        locked;
  logic        word_valid;

  always #8138 clk = !clk;

  lane_source #(.SEED(7)) u_source (
    .clk            (clk),
    .offset         (offset),
    .first_block    (32'd5),
    .corrupt_header (corrupt_header),
    .corrupt_pilot  (corrupt_pilot),
    .lane_tag       (8'h3c),
    .data           (lane_data),
    .block_number   (block_number)
  );

  pimc_lane_rx u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_data  (lane_data),
    .payload    (payload),
    .mb_start   (mb_start),
    .locked     (locked),
    .word_valid (word_valid)
  );

  // Output checks
  int          errors = 0;
  int          locked_words = 0;
  int          starts = 0;
  int          lock_losses = 0;
  int          block_lock_losses = 0;
  logic        locked_before = 1'b0;
  logic        valid_before = 1'b0;
  logic [31:0] expected_block;

  always @(posedge clk) begin
    logic [31:0] block;

    block = {8'd0, payload[23:0]} >> 1;
    if (locked) begin
      locked_words++;
      if (payload[31:24] != 8'h3c || payload[63:56] != 8'h3c || payload[55:32] != payload[23:0] + 24'd1
          || payload[0]) begin
        $display("ERROR payload %h at %0t", payload, $time);
        errors++;
      end
      if (locked_before && block != expected_block) begin
        $display("ERROR block %0d, expected %0d", block, expected_block);
        errors++;
      end
      if (mb_start != (block % 32 == 0)) begin
        $display("ERROR mb_start %b at block %0d", mb_start, block);
        errors++;
      end
      starts += int'(mb_start);
      expected_block = block + 1;
    end
    if (mb_start && !locked) begin
      $display("ERROR mb_start without lock");
      errors++;
    end
    if (locked && !word_valid) begin
      $display("ERROR locked without block lock");
      errors++;
    end
    lock_losses += int'(locked_before && !locked);
    block_lock_losses += int'(valid_before && !word_valid);
    locked_before = locked;
    valid_before = word_valid;
  end

  // Header errors in consecutive blocks, placed inside one lock window
  task automatic header_errors(input int count);
    while (u_dut.window_count != 6'd8) @(negedge clk);
    corrupt_header = 1'b1;
    repeat (count) @(negedge clk);
    corrupt_header = 1'b0;
  endtask

  task automatic wait_blocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic expect_value(input string what, input int value, input int expected);
    if (value != expected) begin
      $display("ERROR %s: %0d, expected %0d", what, value, expected);
      errors++;
    end
  endtask

  initial begin
    int lock_cycles;

    if (!$value$plusargs("offset=%d", offset)) begin
      offset = 7'd37;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // Block lock, then multiblock lock
    lock_cycles = 0;
    while (!locked && lock_cycles < 400) begin
      @(posedge clk);
      lock_cycles++;
    end
    $display("offset %0d: locked after %0d words, slip offset %0d", offset, lock_cycles, u_dut.offset);
    expect_value("lock", int'(locked), 1);
    wait_blocks(200);
    expect_value("multiblock starts", int'(starts >= 6), 1);

    // 15 header errors in a window keep lock, 16 drop it
    header_errors(15);
    wait_blocks(64);
    expect_value("losses after 15 errors", block_lock_losses, 0);
    header_errors(16);
    wait_blocks(8);
    expect_value("losses after 16 errors", block_lock_losses, 1);
    expect_value("locked after 16 errors", int'(locked), 0);
    wait_blocks(200);
    expect_value("relock", int'(locked), 1);

    // One missing pilot keeps multiblock lock, two in a row drop it
    lock_losses = 0;
    while (block_number % 32 != 2) @(negedge clk);
    corrupt_pilot = 1'b1;
    wait_blocks(32);
    corrupt_pilot = 1'b0;
    wait_blocks(64);
    expect_value("losses after one missing pilot", lock_losses, 0);
    corrupt_pilot = 1'b1;
    wait_blocks(64);
    corrupt_pilot = 1'b0;
    wait_blocks(8);
    expect_value("losses after two missing pilots", lock_losses, 1);
    expect_value("block lock kept", block_lock_losses, 1);
    wait_blocks(100);
    expect_value("relock after pilots", int'(locked), 1);

    expect_value("checked words", int'(locked_words > 500), 1);
    if (errors == 0) begin
      $display("PASS tb_pimc_lane_rx offset %0d (%0d locked words)", offset, locked_words);
    end else begin
      $display("FAIL tb_pimc_lane_rx offset %0d: %0d errors", offset, errors);
    end
    $finish;
  end

endmodule
