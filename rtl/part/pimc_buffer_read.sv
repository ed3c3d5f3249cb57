// Elastic buffer, core side. The buffer goes Idle, Armed, Run: it arms at an
// arm slot, checks at the read slot that word 0 of the multiblock has arrived
// with its start mark, and then hands out one sample per slot, two per word.
// Every fault (empty at a read, more than seven words, a wrong start mark or
// a word written out of lock) drops it back to Idle with the branch muted.
module pimc_buffer_read (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         lane_rst_n,
  input  logic         lane_ready,
  input  logic         lane_locked,
  input  logic [3:0]   write_gray,
  input  logic [527:0] entries,
  input  logic         slot,
  input  logic         arm_slot,
  input  logic         read_slot,
  input  logic         run,
  input  logic         clear,
  output logic [3:0]   read_gray,
  output logic         arm,
  output logic [31:0]  sample,
  output logic         running,
  output logic [3:0]   status
);

  // Write pointer seen by the core
  logic [3:0] write_count;

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      write_count[bit_index] <= ^(write_gray >> bit_index);
    end
  end

  // Word at the read pointer
  logic [3:0]  read_count;
  logic [3:0]  read_next;
  logic [3:0]  occupancy;
  logic [65:0] word;
  logic [4:0]  word_index;
  logic        second_half;
  logic        word_ok;
  logic        overflow;

  assign read_next = read_count + 4'd1;
  assign occupancy = write_count - read_count;
  assign overflow = occupancy[3];
  assign word = entries[66*read_count[2:0] +: 66];
  assign word_ok = occupancy != 4'd0 && word[65] && word[64] == (word_index == 5'd0);

  // Sequence
  logic can_arm;
  logic take_first;
  logic take_second;
  logic fault;

  // Idle is arm low, Armed is arm high alone, Run has running high too. The
  // arm level crosses to the lane side, so it must come straight from a flop.
  assign can_arm = !arm && slot && arm_slot && run && lane_ready && lane_locked
                   && write_count == 4'd0;
  assign take_first = slot && !second_half && (running || (arm && read_slot));
  assign take_second = slot && second_half && running;
  assign fault = take_first && !word_ok && !overflow;

  always_ff @(posedge clk) begin
    if (!core_rst_n || !lane_rst_n || fault || (overflow && arm)) begin
      arm <= 1'b0;
      running <= 1'b0;
      read_count <= '0;
      read_gray <= '0;
      word_index <= '0;
      second_half <= 1'b0;
    end else if (can_arm) begin
      arm <= 1'b1;
    end else if (take_first) begin
      running <= 1'b1;
      second_half <= 1'b1;
    end else if (take_second) begin
      second_half <= 1'b0;
      word_index <= word_index + 5'd1;
      read_count <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // Sample of the slot
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sample <= '0;
    end else if (take_first) begin
      sample <= word[31:0];
    end else if (take_second) begin
      sample <= word[63:32];
    end
  end

  // Status
  logic overflow_flag;
  logic fault_flag;

  always_ff @(posedge clk) begin
    if (!core_rst_n || clear) begin
      overflow_flag <= 1'b0;
      fault_flag <= 1'b0;
    end else begin
      overflow_flag <= overflow_flag || (overflow && arm);
      fault_flag <= fault_flag || fault;
    end
  end

  // The lock is qualified like arming: a lane held in reset reads unlocked
  // even when its clock has stopped and the receiver never saw the reset.
  assign status = {fault_flag, overflow_flag, running, lane_locked && lane_ready};

endmodule
