// Elastic buffer of one lane: write side, read side and every crossing
// between the lane clock and the core clock.
module pimc_elastic_buffer (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        lane_reset_n,
  input  logic [63:0] lane_payload,
  input  logic        lane_mb_start,
  input  logic        lane_locked,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        slot,
  input  logic        arm_slot,
  input  logic        read_slot,
  input  logic        run,
  input  logic        clear,
  output logic [31:0] sample,
  output logic        running,
  output logic [3:0]  status,
  input  logic        scan_en,
  input  logic        test_mode
);

  // Core reset into the lane domain
  logic core_reset_lane_n;

  pimc_reset_sync u_core_reset (
    .clk       (lane_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_lane_n)
  );

  // The write pointer clears one lane cycle after either reset, so the core
  // has already muted the branch and stopped reading when it changes.
  logic write_rst_n;

  always_ff @(posedge lane_clk) begin
    write_rst_n <= lane_reset_n && core_reset_lane_n;
  end

  // Lane reset into the core domain
  // Two plain flops follow the synchronizer because its output falls
  // asynchronously and must not reach running core logic directly.
  logic lane_reset_async_n;
  logic lane_reset_delay_n;
  logic lane_reset_core_n;

  pimc_reset_sync u_lane_reset (
    .clk       (core_clk),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_reset_async_n)
  );

  always_ff @(posedge core_clk) begin
    lane_reset_delay_n <= lane_reset_async_n;
    lane_reset_core_n <= lane_reset_delay_n;
  end

  // Lane side levels into the core
  logic lane_ready;
  logic locked_core;

  pimc_sync u_ready_sync (
    .clk (core_clk),
    .d   (lane_reset_n),
    .q   (lane_ready)
  );

  pimc_sync u_locked_sync (
    .clk (core_clk),
    .d   (lane_locked),
    .q   (locked_core)
  );

  // Pointers and arm level
  logic [3:0]   write_gray;
  logic [3:0]   write_gray_core;
  logic [3:0]   read_gray;
  logic [3:0]   read_gray_lane;
  logic         arm;
  logic         arm_lane;
  logic [527:0] entries;

  for (genvar index = 0; index < 4; index++) begin : g_pointer_sync
    pimc_sync u_write_sync (
      .clk (core_clk),
      .d   (write_gray[index]),
      .q   (write_gray_core[index])
    );

    pimc_sync u_read_sync (
      .clk (lane_clk),
      .d   (read_gray[index]),
      .q   (read_gray_lane[index])
    );
  end

  pimc_sync u_arm_sync (
    .clk (lane_clk),
    .d   (arm),
    .q   (arm_lane)
  );

  // Write and read sides
  pimc_buffer_write u_write (
    .clk        (lane_clk),
    .rst_n      (write_rst_n),
    .scan_en    (scan_en),
    .payload    (lane_payload),
    .mb_start   (lane_mb_start),
    .locked     (lane_locked),
    .arm        (arm_lane),
    .read_gray  (read_gray_lane),
    .write_gray (write_gray),
    .entries    (entries)
  );

  pimc_buffer_read u_read (
    .clk         (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_rst_n  (lane_reset_core_n),
    .lane_ready  (lane_ready),
    .lane_locked (locked_core),
    .write_gray  (write_gray_core),
    .entries     (entries),
    .slot        (slot),
    .arm_slot    (arm_slot),
    .read_slot   (read_slot),
    .run         (run),
    .clear       (clear),
    .read_gray   (read_gray),
    .arm         (arm),
    .sample      (sample),
    .running     (running),
    .status      (status)
  );

endmodule
