// Partition: two branches (lane receiver, elastic buffer, tap filter) and
// one QR-RLS engine shared by both. Placed four times by pimc_top.
module pimc_part #(
  parameter int TAPS = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic [65:0] lane_data0,
  input  logic [65:0] lane_data1,
  input  logic [31:0] basis_data0,
  input  logic [31:0] basis_data1,
  input  logic [2:0]  basis_term0,
  input  logic [2:0]  basis_term1,
  input  logic        sched_slot,
  input  logic        sched_arm,
  input  logic        sched_read,
  input  logic        sched_frame,
  input  logic        sched_release,
  input  logic        sched_run,
  input  logic [7:0]  cfg_mask0,
  input  logic [7:0]  cfg_mask1,
  input  logic [1:0]  cfg_rls_enable,
  input  logic [15:0] cfg_beta,
  input  logic [15:0] cfg_delta,
  input  logic [15:0] cfg_floor,
  input  logic        cfg_clear,
  output logic [3:0]  stat_lane0,
  output logic [3:0]  stat_lane1,
  output logic [31:0] clean_data0,
  output logic [31:0] clean_data1,
  output logic        clean_valid0,
  output logic        clean_valid1,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Input registers
  logic [31:0] basis_data0_q;
  logic [31:0] basis_data1_q;
  logic [2:0]  basis_term0_q;
  logic [2:0]  basis_term1_q;
  logic [7:0]  mask0_q;
  logic [7:0]  mask1_q;
  logic [1:0]  rls_enable_q;
  logic [15:0] beta_q;
  logic [15:0] delta_q;
  logic [15:0] floor_q;
  logic        slot_q;
  logic        arm_q;
  logic        read_q;
  logic        frame_q;
  logic        release_q;
  logic        run_q;
  logic        clear_q;

  always_ff @(posedge core_clk) begin
    basis_data0_q <= basis_data0;
    basis_data1_q <= basis_data1;
    basis_term0_q <= basis_term0;
    basis_term1_q <= basis_term1;
    mask0_q <= cfg_mask0;
    mask1_q <= cfg_mask1;
    rls_enable_q <= cfg_rls_enable;
    beta_q <= cfg_beta;
    delta_q <= cfg_delta;
    floor_q <= cfg_floor;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_q <= 1'b0;
      arm_q <= 1'b0;
      read_q <= 1'b0;
      frame_q <= 1'b0;
      release_q <= 1'b0;
      run_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      slot_q <= sched_slot;
      arm_q <= sched_arm;
      read_q <= sched_read;
      frame_q <= sched_frame;
      release_q <= sched_release;
      run_q <= sched_run;
      clear_q <= cfg_clear;
    end
  end

  // Lane resets in their own domains
  logic lane_reset_n0;
  logic lane_reset_n1;

  pimc_reset_sync u_lane_reset0 (
    .clk       (lane_clk0),
    .rst_n_in  (lane_rst_n0),
    .test_mode (test_mode),
    .rst_n_out (lane_reset_n0)
  );

  pimc_reset_sync u_lane_reset1 (
    .clk       (lane_clk1),
    .rst_n_in  (lane_rst_n1),
    .test_mode (test_mode),
    .rst_n_out (lane_reset_n1)
  );

  // Lane receivers
  logic [63:0] lane_payload0;
  logic [63:0] lane_payload1;
  logic        lane_mb_start0;
  logic        lane_mb_start1;
  logic        lane_locked0;
  logic        lane_locked1;

  pimc_lane_rx u_lane_rx0 (
    .clk        (lane_clk0),
    .rst_n      (lane_reset_n0),
    .lane_data  (lane_data0),
    .payload    (lane_payload0),
    .mb_start   (lane_mb_start0),
    .locked     (lane_locked0),
    .word_valid ()
  );

  pimc_lane_rx u_lane_rx1 (
    .clk        (lane_clk1),
    .rst_n      (lane_reset_n1),
    .lane_data  (lane_data1),
    .payload    (lane_payload1),
    .mb_start   (lane_mb_start1),
    .locked     (lane_locked1),
    .word_valid ()
  );

  // Elastic buffers
  logic [31:0] sample0;
  logic [31:0] sample1;
  logic        running0;
  logic        running1;

  pimc_elastic_buffer u_buffer0 (
    .lane_clk      (lane_clk0),
    .lane_rst_n    (lane_rst_n0),
    .lane_reset_n  (lane_reset_n0),
    .lane_payload  (lane_payload0),
    .lane_mb_start (lane_mb_start0),
    .lane_locked   (lane_locked0),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .slot          (slot_q),
    .arm_slot      (arm_q),
    .read_slot     (read_q),
    .run           (run_q),
    .clear         (clear_q),
    .sample        (sample0),
    .running       (running0),
    .status        (stat_lane0),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  pimc_elastic_buffer u_buffer1 (
    .lane_clk      (lane_clk1),
    .lane_rst_n    (lane_rst_n1),
    .lane_reset_n  (lane_reset_n1),
    .lane_payload  (lane_payload1),
    .lane_mb_start (lane_mb_start1),
    .lane_locked   (lane_locked1),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .slot          (slot_q),
    .arm_slot      (arm_q),
    .read_slot     (read_q),
    .run           (run_q),
    .clear         (clear_q),
    .sample        (sample1),
    .running       (running1),
    .status        (stat_lane1),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // Tap filters
  logic [255:0] weight0;
  logic [255:0] weight1;
  logic         weight_load;
  logic [255:0] snap_x0;
  logic [255:0] snap_x1;
  logic [31:0]  snap_y0;
  logic [31:0]  snap_y1;
  logic         snap_run0;
  logic         snap_run1;
  logic [7:0]   snap_mask0;
  logic [7:0]   snap_mask1;
  logic         snap_valid0;
  logic         snap_valid1;
  logic         snap_slot;

  pimc_tap_filter #(
    .TAPS (TAPS)
  ) u_filter0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .slot         (slot_q),
    .release_slot (release_q),
    .frame        (frame_q),
    .basis_data   (basis_data0_q),
    .basis_term   (basis_term0_q),
    .mask         (mask0_q),
    .sample       (sample0),
    .running      (running0),
    .weight       (weight0),
    .weight_load  (weight_load),
    .snap_x       (snap_x0),
    .snap_y       (snap_y0),
    .snap_run     (snap_run0),
    .snap_mask    (snap_mask0),
    .snap_valid   (snap_valid0),
    .snap_slot    (snap_slot),
    .clean_data   (clean_data0),
    .clean_valid  (clean_valid0),
    .scan_en      (scan_en)
  );

  pimc_tap_filter #(
    .TAPS (TAPS)
  ) u_filter1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .slot         (slot_q),
    .release_slot (release_q),
    .frame        (frame_q),
    .basis_data   (basis_data1_q),
    .basis_term   (basis_term1_q),
    .mask         (mask1_q),
    .sample       (sample1),
    .running      (running1),
    .weight       (weight1),
    .weight_load  (weight_load),
    .snap_x       (snap_x1),
    .snap_y       (snap_y1),
    .snap_run     (snap_run1),
    .snap_mask    (snap_mask1),
    .snap_valid   (snap_valid1),
    .snap_slot    (),
    .clean_data   (clean_data1),
    .clean_valid  (clean_valid1),
    .scan_en      (scan_en)
  );

  // Parameters of a snapshot
  // RLS_BETA, RLS_FLOOR and the enables are taken at the snapshot slot's
  // strobe, in the cycle the filters take the masks, and held for the engine
  // until it takes the snapshot some nine cycles later.
  logic [1:0]  snap_enable;
  logic [15:0] snap_beta;
  logic [15:0] snap_floor;

  always_ff @(posedge core_clk) begin
    if (snap_slot) begin
      snap_enable <= rls_enable_q;
      snap_beta <= beta_q;
      snap_floor <= floor_q;
    end
  end

  // QR-RLS engine
  pimc_rls_engine #(
    .TAPS (TAPS)
  ) u_rls (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .release_start (release_q && slot_q),
    .frame         (frame_q),
    .mask0         (snap_mask0),
    .mask1         (snap_mask1),
    .enable        (snap_enable),
    .beta          (snap_beta),
    .delta         (delta_q),
    .floor_value   (snap_floor),
    .snap_valid    (snap_valid0 && snap_valid1),
    .snap_x0       (snap_x0),
    .snap_x1       (snap_x1),
    .snap_y0       (snap_y0),
    .snap_y1       (snap_y1),
    .snap_run      ({snap_run1, snap_run0}),
    .weight0       (weight0),
    .weight1       (weight1),
    .weight_load   (weight_load)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
