// Partition bench for the RLS parameters of a snapshot. Three partitions see
// the same lanes, basis values and schedule. One setting (+param=floor, beta
// or enable) changes in traffic in two of them: in the cycle of the sched_slot
// that follows the snapshot slot of frame +frame (late), and in the cycle of
// the snapshot slot's own sched_slot (early). The third keeps it (reference).
`timescale 1ps / 1fs
module tb_pimc_part_snapshot;
  import part_bench_pkg::*;

  localparam int RELEASE_DELAY = 16;
  localparam int RELEASE_SLOT = 64 * 10 + RELEASE_DELAY;
  localparam int RELEASE_CYCLE = strobe(RELEASE_SLOT);
  localparam int FRAME_CYCLES = 256;
  localparam int LOAD_CYCLES = 288;
  localparam int REFERENCE = 0;
  localparam int LATE = 1;
  localparam int EARLY = 2;

  // Settings
  string param;
  int    frame_under_test = 3;
  int    frame_start;
  int    snapshot_slot;

  // Core clock and schedule
  logic       core_clk;
  logic       core_rst_n = 1'b0;
  int         cycle;
  logic       sched_slot;
  logic       sched_arm;
  logic       sched_read;
  logic       sched_run;
  logic       sched_frame = 1'b0;
  logic       sched_release = 1'b0;
  logic [2:0] basis_term0;
  logic [2:0] basis_term1;

  part_schedule u_schedule (.*, .release_delay (RELEASE_DELAY), .next_slot ());

  // Release and frames
  always @(posedge core_clk) begin
    sched_release <= cycle + 1 == RELEASE_CYCLE;
    sched_frame <= cycle + 1 >= RELEASE_CYCLE && (cycle + 1 - RELEASE_CYCLE) % FRAME_CYCLES == 0;
  end

  // Basis values
  logic [31:0] basis_data0 = '0;
  logic [31:0] basis_data1 = '0;
  int unsigned basis_state = 32'h2545f491;

  // Basis components of up to 4096 in Q1.15 keep the row norms small.
  function automatic logic [31:0] next_basis();
    logic [31:0] value;
    basis_state = basis_state ^ (basis_state << 13);
    basis_state = basis_state ^ (basis_state >> 17);
    basis_state = basis_state ^ (basis_state << 5);
    value = basis_state;
    return {{4{value[28]}}, value[27:16], {4{value[12]}}, value[11:0]};
  endfunction

  always @(posedge core_clk) begin
    basis_data0 <= next_basis();
    basis_data1 <= next_basis();
  end

  // Settings of the three partitions
  logic [1:0]  rls_enable [3];
  logic [15:0] beta [3];
  logic [15:0] floor_value [3];

  task automatic apply_change(input int run);
    case (param)
      "floor": floor_value[run] <= 16'd30000;
      "beta": beta[run] <= 16'd50000;
      default: rls_enable[run] <= 2'b00;
    endcase
  endtask

  // Changes with the strobes of the snapshot slot and the next
  always @(posedge core_clk) begin
    if (cycle + 1 == strobe(snapshot_slot)) begin
      apply_change(EARLY);
    end
    if (cycle + 1 == strobe(snapshot_slot + 1)) begin
      apply_change(LATE);
    end
  end

  // Lanes
  logic [1:0]  lane_clk;
  logic [1:0]  lane_rst_n = '0;
  logic [65:0] lane_data [2];

  lane_pair u_lanes (
    .lane_run       (2'b11),
    .corrupt_header (2'b00),
    .lane_free      (),
    .lane_clk       (lane_clk),
    .lane_data      (lane_data)
  );

  // Devices
  logic [31:0] clean_data [3][2];
  logic [1:0]  clean_valid [3];

  for (genvar run = 0; run < 3; run++) begin : g_run
    part_device u_dut (
      .*,
      .cfg_rls_enable (rls_enable[run]),
      .cfg_beta       (beta[run]),
      .cfg_delta      (16'd64),
      .cfg_floor      (floor_value[run]),
      .stat_lane      (),
      .clean_data     (clean_data[run]),
      .clean_valid    (clean_valid[run])
    );
  end

  // Comparison with the reference
  // Window 0 holds the slots before frame f's weights, window 1 those that
  // use frame f's weights, and window 2 those that use frame f + 1's.
  int errors = 0;
  int samples [3][2] = '{'{0, 0}, '{0, 0}, '{0, 0}};
  int differ [3][3] = '{'{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};

  function automatic int window_of(input int slot_strobe);
    if (slot_strobe < frame_start + LOAD_CYCLES) begin
      return 0;
    end
    if (slot_strobe < frame_start + LOAD_CYCLES + FRAME_CYCLES) begin
      return 1;
    end
    return 2;
  endfunction

  always @(posedge core_clk) begin
    if (u_schedule.slot_of_cycle.exists(cycle - LATENCY)
        && u_schedule.slot_of_cycle[cycle - LATENCY] >= RELEASE_SLOT) begin
      int slot;
      int window;
      slot = u_schedule.slot_of_cycle[cycle - LATENCY];
      window = window_of(strobe(slot));
      for (int branch = 0; branch < 2; branch++) begin
        if (clean_valid[REFERENCE][branch]) begin
          samples[window][branch]++;
        end
        for (int run = LATE; run <= EARLY; run++) begin
          if (clean_valid[run][branch] !== clean_valid[REFERENCE][branch]) begin
            $display("ERROR run %0d branch %0d slot %0d: valid %b, reference %b", run, branch, slot,
                     clean_valid[run][branch], clean_valid[REFERENCE][branch]);
            errors++;
          end else if (clean_valid[run][branch] && clean_data[run][branch] !== clean_data[REFERENCE][branch]) begin
            differ[run][window]++;
          end
        end
      end
    end
  end

  task automatic expect_true(input string what, input bit value);
    if (!value) begin
      $display("ERROR %s", what);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("param=%s", param)) begin
      param = "floor";
    end
    void'($value$plusargs("frame=%d", frame_under_test));

    // Frame under test and its snapshot slot
    frame_start = RELEASE_CYCLE + FRAME_CYCLES * frame_under_test;
    snapshot_slot = RELEASE_SLOT;
    while (strobe(snapshot_slot) < frame_start) begin
      snapshot_slot++;
    end

    for (int run = 0; run < 3; run++) begin
      rls_enable[run] = 2'b11;
      beta[run] = 16'd65207;
      floor_value[run] = 16'd4;
    end

    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    #(5.0 * LANE_PERIOD + 2.0 * CORE_HALF * SLOT_ZERO);
    lane_rst_n = 2'b11;

    while (cycle < frame_start + LOAD_CYCLES + 2 * FRAME_CYCLES + LATENCY + 20) begin
      @(posedge core_clk);
    end
    $display("%s: frame %0d starts in cycle %0d, snapshot slot %0d (strobe %0d), next strobe %0d", param,
             frame_under_test, frame_start, snapshot_slot, strobe(snapshot_slot), strobe(snapshot_slot + 1));
    $display("%s: samples per window %0d %0d %0d, late run differs in %0d %0d %0d, early run in %0d %0d %0d",
             param, samples[0][0], samples[1][0], samples[2][0], differ[LATE][0], differ[LATE][1],
             differ[LATE][2], differ[EARLY][0], differ[EARLY][1], differ[EARLY][2]);

    // Both branches run through all three windows.
    for (int window = 0; window < 3; window++) begin
      for (int branch = 0; branch < 2; branch++) begin
        expect_true($sformatf("branch %0d has no samples in window %0d", branch, window),
                    samples[window][branch] > 0);
      end
    end

    // Frame f uses the value of its snapshot slot, frame f + 1 the new one.
    expect_true("a change after the snapshot slot moves frame f's weights",
                differ[LATE][0] == 0 && differ[LATE][1] == 0);
    expect_true("a change after the snapshot slot is not used from frame f + 1 on", differ[LATE][2] > 0);
    expect_true("weights before frame f move with a change at the snapshot slot", differ[EARLY][0] == 0);
    expect_true("a change at the snapshot slot is not used in frame f", differ[EARLY][1] > 0);

    if (errors == 0) begin
      $display("PASS tb_pimc_part_snapshot %s, frame %0d", param, frame_under_test);
    end else begin
      $display("FAIL tb_pimc_part_snapshot %s, frame %0d: %0d errors", param, frame_under_test, errors);
    end
    $finish;
  end

endmodule
