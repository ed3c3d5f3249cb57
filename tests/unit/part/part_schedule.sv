// Core clock and slot schedule of the partition benches. The benches read
// slot_of_cycle through the hierarchy to find the slot of an output sample.
`timescale 1ps / 1fs
module part_schedule
  import part_bench_pkg::*;
(
  input  int         release_delay,
  output logic       core_clk = 1'b0,
  output int         cycle = 0,
  output int         next_slot = 0,
  output logic       sched_slot = 1'b0,
  output logic       sched_arm = 1'b0,
  output logic       sched_read = 1'b0,
  output logic       sched_run = 1'b0,
  output logic [2:0] basis_term0 = '0,
  output logic [2:0] basis_term1 = '0
);

  int next_strobe = SLOT_ZERO;
  int slot_of_cycle [int];
  int position = 8;

  always #(CORE_HALF) core_clk = !core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    sched_slot <= 1'b0;
    sched_arm <= 1'b0;
    sched_read <= 1'b0;
    position = position + 1;
    if (cycle + 1 == next_strobe) begin
      sched_slot <= 1'b1;
      sched_arm <= next_slot % 64 == 32;
      sched_read <= next_slot % 64 == release_delay;
      sched_run <= 1'b1;
      slot_of_cycle[cycle + 1] = next_slot;
      next_slot = next_slot + 1;
      next_strobe = strobe(next_slot);
      position = 0;
    end
    basis_term0 <= 3'(position);
    basis_term1 <= 3'(position + 1);
  end

endmodule
