// Clock and slot constants of the partition benches.
`timescale 1ps / 1fs
package part_bench_pkg;

  localparam real CORE_HALF = 470.588235;
  localparam real LANE_PERIOD = 16276.041667;
  localparam int  SLOT_ZERO = 100;
  localparam int  LATENCY = 14;

  // Core cycle of a slot's strobe
  function automatic int strobe(input int slot);
    return SLOT_ZERO + int'((longint'(slot) * 53125 + 6143) / 6144);
  endfunction

endpackage
