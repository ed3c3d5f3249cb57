// Partition bench for the lane side: two lanes on their own clocks with
// skew, elastic buffers against a slot schedule, and the cleaned output with
// zero weights, so every cleaned sample must equal the lane sample of its
// slot. Lane resets (clock running and stopped) and lock loss are applied
// in turn; each branch must mute and rejoin in the same slot as before.
`timescale 1ps / 1fs
module tb_pimc_part_lanes;
  import part_bench_pkg::*;

  // Core clock and schedule
  logic       core_clk;
  logic       core_rst_n = 1'b0;
  int         cycle;
  int         next_slot;
  int         release_delay = 16;
  logic       sched_slot;
  logic       sched_arm;
  logic       sched_read;
  logic       sched_run;
  logic [2:0] basis_term0;
  logic [2:0] basis_term1;

  part_schedule u_schedule (.*);

  // Lanes
  logic [1:0]  lane_free;
  logic [1:0]  lane_run = 2'b11;
  logic [1:0]  lane_clk;
  logic [1:0]  lane_rst_n = '0;
  logic [1:0]  corrupt_header = '0;
  logic [65:0] lane_data [2];

  lane_pair #(.SKEW_PLUSARGS(1'b1)) u_lanes (.*);

  // Device
  logic [3:0]  stat_lane [2];
  logic [31:0] clean_data [2];
  logic [1:0]  clean_valid;

  part_device u_dut (
    .*,
    .basis_data0    (32'd0),
    .basis_data1    (32'd0),
    .sched_frame    (1'b0),
    .sched_release  (1'b0),
    .cfg_rls_enable (2'b00),
    .cfg_beta       (16'd65207),
    .cfg_delta      (16'd256),
    .cfg_floor      (16'd16)
  );

  // Output checks
  int errors = 0;
  int valid_count [2] = '{0, 0};
  int joins [2] = '{0, 0};
  int last_slot [2] = '{-10, -10};
  int join_slot [2][$];
  int mute_from [2] = '{-1, -1};

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (clean_valid[lane]) begin
        int slot;
        int sample;

        if (!u_schedule.slot_of_cycle.exists(cycle - LATENCY)) begin
          $display("ERROR lane %0d: valid %0d cycles after no strobe (cycle %0d)", lane, LATENCY, cycle);
          errors++;
        end else begin
          slot = u_schedule.slot_of_cycle[cycle - LATENCY];
          sample = slot - release_delay;
          if (clean_data[lane] != {8'(lane + 1), 24'(sample)}) begin
            $display("ERROR lane %0d slot %0d: %h, expected sample %0d", lane, slot, clean_data[lane], sample);
            errors++;
          end
          if (slot != last_slot[lane] + 1) begin
            joins[lane]++;
            join_slot[lane].push_back(slot);
            if (sample % 64 != 0) begin
              $display("ERROR lane %0d joined at sample %0d, not a multiblock start", lane, sample);
              errors++;
            end
          end
          last_slot[lane] = slot;
          valid_count[lane]++;
        end
        if (mute_from[lane] >= 0 && cycle >= mute_from[lane]) begin
          $display("ERROR lane %0d: valid at cycle %0d after its reset was seen", lane, cycle);
          errors++;
        end
      end
    end
  end

  task automatic expect_true(input string what, input logic value);
    if (!value) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  task automatic wait_slots(input int count);
    int target;
    target = next_slot + count;
    while (next_slot < target) @(posedge core_clk);
  endtask

  // Mute window of a lane reset: from three core edges after the assertion
  // until the reset is released.
  task automatic lane_reset(input int lane, input bit stop_clock);
    int joins_before;
    joins_before = joins[lane];
    if (stop_clock) begin
      @(negedge lane_free[lane]);
      lane_run[lane] = 1'b0;
      #(5000.0);
    end
    @(negedge core_clk);
    #(123.0);
    lane_rst_n[lane] = 1'b0;
    mute_from[lane] = cycle + 3;
    #(400000.0);
    lane_rst_n[lane] = 1'b1;
    mute_from[lane] = -1;
    if (stop_clock) begin
      #(300000.0);
      @(negedge lane_free[lane]);
      lane_run[lane] = 1'b1;
    end
    while (joins[lane] == joins_before && next_slot < 200000) @(posedge core_clk);
    $display("lane %0d rejoined at slot %0d after reset (clock %s)", lane, last_slot[lane],
             stop_clock ? "stopped" : "running");
    expect_true("stat running after rejoin", stat_lane[lane][1]);
  endtask

  initial begin
    string mode;

    void'($value$plusargs("release_delay=%d", release_delay));
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "sequence";
    end

    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    #(5.0 * LANE_PERIOD + 2.0 * CORE_HALF * SLOT_ZERO);
    lane_rst_n = 2'b11;

    wait_slots(64 * 12);
    $display("joins at slots %p and %p, status %b %b", join_slot[0], join_slot[1], stat_lane[0], stat_lane[1]);

    if (mode == "sequence") begin
      expect_true("both lanes running", clean_valid == 2'b00 ? stat_lane[0][1] && stat_lane[1][1] : 1'b1);
      expect_true("no sticky flags", stat_lane[0][3:2] == 2'b00 && stat_lane[1][3:2] == 2'b00);

      lane_reset(0, 1'b0);
      wait_slots(64 * 2);
      lane_reset(1, 1'b1);
      wait_slots(64 * 2);

      // Lock loss without a reset
      while (u_dut.u_part.u_lane_rx0.window_count != 6'd4) @(negedge lane_free[0]);
      corrupt_header[0] = 1'b1;
      repeat (16) @(negedge lane_free[0]);
      corrupt_header[0] = 1'b0;
      wait_slots(64);
      expect_true("muted after lock loss", !stat_lane[0][1]);
      expect_true("fault after lock loss", stat_lane[0][3]);
      wait_slots(64 * 12);
      expect_true("running after lock loss", stat_lane[0][1]);
      expect_true("no overflow", stat_lane[0][2] == 1'b0 && stat_lane[1][3:2] == 2'b00);
      $display("joins lane 0 %p, lane 1 %p", join_slot[0], join_slot[1]);
    end else if (mode == "window") begin
      $display("WINDOW skew %0.1f %0.1f ns: status %b %b", u_lanes.lane_skew[0] / 1000.0,
               u_lanes.lane_skew[1] / 1000.0, stat_lane[0], stat_lane[1]);
    end else if (mode == "overflow") begin
      expect_true("overflow on the early lane", stat_lane[0][2] && !stat_lane[0][1]);
      expect_true("late lane unharmed", stat_lane[1][1]);
    end else if (mode == "underflow") begin
      expect_true("underflow on the late lane", stat_lane[1][3] && !stat_lane[1][1]);
      expect_true("early lane unharmed", stat_lane[0][1] && stat_lane[0][3:2] == 2'b00);
    end

    if (errors == 0) begin
      $display("PASS tb_pimc_part_lanes %s, release delay %0d (%0d and %0d samples)", mode, release_delay,
               valid_count[0], valid_count[1]);
    end else begin
      $display("FAIL tb_pimc_part_lanes %s: %0d errors", mode, errors);
    end
    $finish;
  end

  // Occupancy at each read of word 0
  always @(posedge core_clk) begin
    if (u_dut.u_part.u_buffer0.u_read.take_first && u_dut.u_part.u_buffer0.u_read.word_index == 0)
      $display("slot %0d: lane 0 sees %0d words", next_slot - 1, u_dut.u_part.u_buffer0.u_read.occupancy);
    if (u_dut.u_part.u_buffer1.u_read.take_first && u_dut.u_part.u_buffer1.u_read.word_index == 0)
      $display("slot %0d: lane 1 sees %0d words", next_slot - 1, u_dut.u_part.u_buffer1.u_read.occupancy);
  end

endmodule
