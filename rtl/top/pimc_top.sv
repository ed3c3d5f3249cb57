// Top level: transmit input, basis generator, delay lines, tap crossbar,
// scheduler, register ring and output alignment around four partitions.
module pimc_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         sysref,
  input  logic         lane_clk0,
  input  logic         lane_clk1,
  input  logic         lane_clk2,
  input  logic         lane_clk3,
  input  logic         lane_clk4,
  input  logic         lane_clk5,
  input  logic         lane_clk6,
  input  logic         lane_clk7,
  input  logic         lane_rst_n0,
  input  logic         lane_rst_n1,
  input  logic         lane_rst_n2,
  input  logic         lane_rst_n3,
  input  logic         lane_rst_n4,
  input  logic         lane_rst_n5,
  input  logic         lane_rst_n6,
  input  logic         lane_rst_n7,
  input  logic [65:0]  lane_data0,
  input  logic [65:0]  lane_data1,
  input  logic [65:0]  lane_data2,
  input  logic [65:0]  lane_data3,
  input  logic [65:0]  lane_data4,
  input  logic [65:0]  lane_data5,
  input  logic [65:0]  lane_data6,
  input  logic [65:0]  lane_data7,
  input  logic [127:0] tx_tdata,
  input  logic [3:0]   tx_tvalid,
  output logic [255:0] clean_tdata,
  output logic [7:0]   clean_tvalid,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);


  localparam int RESET_STAGES = 2;
  localparam int SLOT_STAGES = 6;

  logic         core_rst_sync_n;
  logic [RESET_STAGES-1:0] top_reset_pipe;
  logic [RESET_STAGES-1:0] part_reset_pipe [4];
  logic         rst_n;
  logic         fifo_rst_n;

  logic         cfg_loaded;
  logic         cfg_enable;
  logic         cfg_clear;
  logic [7:0]   cfg_release_index;
  logic [7:0]   cfg_release_delay;
  logic [31:0]  cfg_nco_increment;
  logic [511:0] cfg_delay;
  logic [63:0]  cfg_mask;
  logic [7:0]   cfg_rls_enable;
  logic [63:0]  cfg_beta;
  logic [63:0]  cfg_delta;
  logic [63:0]  cfg_floor;
  logic [11:0]  core_status;
  logic [31:0]  part_status;

  logic         slot;
  logic         slot_release;
  logic         slot_arm;
  logic         slot_read;
  logic         frame;
  logic         run;
  logic         arm_open;
  logic         apply;
  logic         phase_set;
  logic         sysref_error;
  logic [SLOT_STAGES-1:0] slot_pipe;
  logic [SLOT_STAGES-1:0] release_pipe;
  logic [SLOT_STAGES-1:0] arm_pipe;
  logic [SLOT_STAGES-1:0] read_pipe;
  logic [SLOT_STAGES-1:0] frame_pipe;
  logic [SLOT_STAGES-1:0] open_pipe;
  logic [63:0]  slot_mask;

  logic         take;
  logic [127:0] tx_sample;
  logic [3:0]   tx_overflow;
  logic [3:0]   tx_underflow;
  logic [31:0]  basis_data;
  logic [2:0]   basis_term;
  logic         basis_valid;
  logic [255:0] line_data;
  logic [255:0] branch_data;
  logic [23:0]  branch_term;
  logic [255:0] clean_data;
  logic [7:0]   clean_valid;

  // Core reset
  // Synchronized once, then sent through pipelines of equal depth to the
  // top's own logic and to each partition, so all leave reset in one cycle.
  pimc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    top_reset_pipe <= {top_reset_pipe[RESET_STAGES-2:0], core_rst_sync_n};
    for (int part = 0; part < 4; part++) begin
      part_reset_pipe[part] <= {part_reset_pipe[part][RESET_STAGES-2:0], core_rst_sync_n};
    end
  end

  assign rst_n = top_reset_pipe[RESET_STAGES-1];

  // Register ring
  pimc_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_rst_sync_n   (rst_n),
    .test_mode         (test_mode),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .apply             (apply),
    .cfg_loaded        (cfg_loaded),
    .cfg_enable        (cfg_enable),
    .cfg_clear         (cfg_clear),
    .cfg_release_index (cfg_release_index),
    .cfg_release_delay (cfg_release_delay),
    .cfg_nco_increment (cfg_nco_increment),
    .cfg_delay         (cfg_delay),
    .cfg_mask          (cfg_mask),
    .cfg_rls_enable    (cfg_rls_enable),
    .cfg_beta          (cfg_beta),
    .cfg_delta         (cfg_delta),
    .cfg_floor         (cfg_floor),
    .core_status       (core_status),
    .part_status       (part_status)
  );

  assign core_status = {tx_underflow, tx_overflow, 1'b0, run, sysref_error, phase_set};

  // Slot schedule
  pimc_scheduler u_scheduler (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .sysref        (sysref),
    .loaded        (cfg_loaded),
    .enable        (cfg_enable),
    .clear         (cfg_clear),
    .release_index (cfg_release_index),
    .release_delay (cfg_release_delay),
    .slot          (slot),
    .slot_release  (slot_release),
    .slot_arm      (slot_arm),
    .slot_read     (slot_read),
    .frame         (frame),
    .run           (run),
    .arm_open      (arm_open),
    .apply         (apply),
    .phase_set     (phase_set),
    .sysref_error  (sysref_error)
  );

  // Schedule to the partitions, as deep as the basis path
  // The buffers take sched_run as leave to arm, so it carries the arm level,
  // which rises one multiblock before the release.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_pipe <= '0;
      release_pipe <= '0;
      arm_pipe <= '0;
      read_pipe <= '0;
      frame_pipe <= '0;
      open_pipe <= '0;
    end else begin
      slot_pipe <= {slot_pipe[SLOT_STAGES-2:0], slot};
      release_pipe <= {release_pipe[SLOT_STAGES-2:0], slot_release};
      arm_pipe <= {arm_pipe[SLOT_STAGES-2:0], slot_arm};
      read_pipe <= {read_pipe[SLOT_STAGES-2:0], slot_read};
      frame_pipe <= {frame_pipe[SLOT_STAGES-2:0], frame};
      open_pipe <= {open_pipe[SLOT_STAGES-2:0], arm_open};
    end
  end

  // Term masks held per slot
  // The copies change in the cycle after the strobe. The partitions see the
  // slot six cycles later, so the masks are taken again one cycle before
  // that and change on the partitions' slot strobe.
  always_ff @(posedge core_clk) begin
    if (slot_pipe[SLOT_STAGES-2] || !phase_set) begin
      slot_mask <= cfg_mask;
    end
  end

  // Basis path
  // The transmit FIFOs leave reset on a synchronizer of their own, placed
  // beside them on the west edge, because the restart is a one-cycle path
  // and the core reset's synchronizer sits in the middle of the north edge.
  pimc_reset_sync u_fifo_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fifo_rst_n)
  );

  pimc_tx_input u_tx_input (
    .clk       (core_clk),
    .rst_n      (rst_n),
    .fifo_rst_n (fifo_rst_n),
    .tx_tdata   (tx_tdata),
    .tx_tvalid (tx_tvalid),
    .slot      (slot),
    .run       (run),
    .clear     (cfg_clear),
    .take      (take),
    .sample    (tx_sample),
    .overflow  (tx_overflow),
    .underflow (tx_underflow)
  );

  pimc_basis_gen u_basis_gen (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .take          (take),
    .run           (run),
    .nco_increment (cfg_nco_increment),
    .sample        (tx_sample),
    .basis_data    (basis_data),
    .basis_term    (basis_term),
    .basis_valid   (basis_valid)
  );

  pimc_delay_lines u_delay_lines (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .slot            (slot),
    .slot_delayed    (slot_pipe[0]),
    .release_delayed (release_pipe[0]),
    .run             (run),
    .delay           (cfg_delay),
    .basis_data      (basis_data),
    .basis_term      (basis_term),
    .basis_valid     (basis_valid),
    .line_data       (line_data)
  );

  pimc_crossbar u_crossbar (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .start       (slot_pipe[3]),
    .line_data   (line_data),
    .branch_data (branch_data),
    .branch_term (branch_term)
  );

  // Partitions
  pimc_part u_part0 (
    .core_clk       (core_clk),
    .core_rst_n     (part_reset_pipe[0][RESET_STAGES-1]),
    .lane_clk0      (lane_clk0),
    .lane_clk1      (lane_clk1),
    .lane_rst_n0    (lane_rst_n0),
    .lane_rst_n1    (lane_rst_n1),
    .lane_data0     (lane_data0),
    .lane_data1     (lane_data1),
    .basis_data0    (branch_data[31:0]),
    .basis_data1    (branch_data[63:32]),
    .basis_term0    (branch_term[2:0]),
    .basis_term1    (branch_term[5:3]),
    .sched_slot     (slot_pipe[SLOT_STAGES-1]),
    .sched_arm      (arm_pipe[SLOT_STAGES-1]),
    .sched_read     (read_pipe[SLOT_STAGES-1]),
    .sched_frame    (frame_pipe[SLOT_STAGES-1]),
    .sched_release  (release_pipe[SLOT_STAGES-1]),
    .sched_run      (open_pipe[SLOT_STAGES-1]),
    .cfg_mask0      (slot_mask[7:0]),
    .cfg_mask1      (slot_mask[15:8]),
    .cfg_rls_enable (cfg_rls_enable[1:0]),
    .cfg_beta       (cfg_beta[15:0]),
    .cfg_delta      (cfg_delta[15:0]),
    .cfg_floor      (cfg_floor[15:0]),
    .cfg_clear      (cfg_clear),
    .stat_lane0     (part_status[3:0]),
    .stat_lane1     (part_status[7:4]),
    .clean_data0    (clean_data[31:0]),
    .clean_data1    (clean_data[63:32]),
    .clean_valid0   (clean_valid[0]),
    .clean_valid1   (clean_valid[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  pimc_part u_part1 (
    .core_clk       (core_clk),
    .core_rst_n     (part_reset_pipe[1][RESET_STAGES-1]),
    .lane_clk0      (lane_clk2),
    .lane_clk1      (lane_clk3),
    .lane_rst_n0    (lane_rst_n2),
    .lane_rst_n1    (lane_rst_n3),
    .lane_data0     (lane_data2),
    .lane_data1     (lane_data3),
    .basis_data0    (branch_data[95:64]),
    .basis_data1    (branch_data[127:96]),
    .basis_term0    (branch_term[8:6]),
    .basis_term1    (branch_term[11:9]),
    .sched_slot     (slot_pipe[SLOT_STAGES-1]),
    .sched_arm      (arm_pipe[SLOT_STAGES-1]),
    .sched_read     (read_pipe[SLOT_STAGES-1]),
    .sched_frame    (frame_pipe[SLOT_STAGES-1]),
    .sched_release  (release_pipe[SLOT_STAGES-1]),
    .sched_run      (open_pipe[SLOT_STAGES-1]),
    .cfg_mask0      (slot_mask[23:16]),
    .cfg_mask1      (slot_mask[31:24]),
    .cfg_rls_enable (cfg_rls_enable[3:2]),
    .cfg_beta       (cfg_beta[31:16]),
    .cfg_delta      (cfg_delta[31:16]),
    .cfg_floor      (cfg_floor[31:16]),
    .cfg_clear      (cfg_clear),
    .stat_lane0     (part_status[11:8]),
    .stat_lane1     (part_status[15:12]),
    .clean_data0    (clean_data[95:64]),
    .clean_data1    (clean_data[127:96]),
    .clean_valid0   (clean_valid[2]),
    .clean_valid1   (clean_valid[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  pimc_part u_part2 (
    .core_clk       (core_clk),
    .core_rst_n     (part_reset_pipe[2][RESET_STAGES-1]),
    .lane_clk0      (lane_clk4),
    .lane_clk1      (lane_clk5),
    .lane_rst_n0    (lane_rst_n4),
    .lane_rst_n1    (lane_rst_n5),
    .lane_data0     (lane_data4),
    .lane_data1     (lane_data5),
    .basis_data0    (branch_data[159:128]),
    .basis_data1    (branch_data[191:160]),
    .basis_term0    (branch_term[14:12]),
    .basis_term1    (branch_term[17:15]),
    .sched_slot     (slot_pipe[SLOT_STAGES-1]),
    .sched_arm      (arm_pipe[SLOT_STAGES-1]),
    .sched_read     (read_pipe[SLOT_STAGES-1]),
    .sched_frame    (frame_pipe[SLOT_STAGES-1]),
    .sched_release  (release_pipe[SLOT_STAGES-1]),
    .sched_run      (open_pipe[SLOT_STAGES-1]),
    .cfg_mask0      (slot_mask[39:32]),
    .cfg_mask1      (slot_mask[47:40]),
    .cfg_rls_enable (cfg_rls_enable[5:4]),
    .cfg_beta       (cfg_beta[47:32]),
    .cfg_delta      (cfg_delta[47:32]),
    .cfg_floor      (cfg_floor[47:32]),
    .cfg_clear      (cfg_clear),
    .stat_lane0     (part_status[19:16]),
    .stat_lane1     (part_status[23:20]),
    .clean_data0    (clean_data[159:128]),
    .clean_data1    (clean_data[191:160]),
    .clean_valid0   (clean_valid[4]),
    .clean_valid1   (clean_valid[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  pimc_part u_part3 (
    .core_clk       (core_clk),
    .core_rst_n     (part_reset_pipe[3][RESET_STAGES-1]),
    .lane_clk0      (lane_clk6),
    .lane_clk1      (lane_clk7),
    .lane_rst_n0    (lane_rst_n6),
    .lane_rst_n1    (lane_rst_n7),
    .lane_data0     (lane_data6),
    .lane_data1     (lane_data7),
    .basis_data0    (branch_data[223:192]),
    .basis_data1    (branch_data[255:224]),
    .basis_term0    (branch_term[20:18]),
    .basis_term1    (branch_term[23:21]),
    .sched_slot     (slot_pipe[SLOT_STAGES-1]),
    .sched_arm      (arm_pipe[SLOT_STAGES-1]),
    .sched_read     (read_pipe[SLOT_STAGES-1]),
    .sched_frame    (frame_pipe[SLOT_STAGES-1]),
    .sched_release  (release_pipe[SLOT_STAGES-1]),
    .sched_run      (open_pipe[SLOT_STAGES-1]),
    .cfg_mask0      (slot_mask[55:48]),
    .cfg_mask1      (slot_mask[63:56]),
    .cfg_rls_enable (cfg_rls_enable[7:6]),
    .cfg_beta       (cfg_beta[63:48]),
    .cfg_delta      (cfg_delta[63:48]),
    .cfg_floor      (cfg_floor[63:48]),
    .cfg_clear      (cfg_clear),
    .stat_lane0     (part_status[27:24]),
    .stat_lane1     (part_status[31:28]),
    .clean_data0    (clean_data[223:192]),
    .clean_data1    (clean_data[255:224]),
    .clean_valid0   (clean_valid[6]),
    .clean_valid1   (clean_valid[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // East outputs
  // The valid bits are cleared asynchronously by the synchronizer's output,
  // which falls as soon as the core reset is asserted.
  pimc_output_align u_output_align (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .clean_data   (clean_data),
    .clean_valid  (clean_valid),
    .clean_tdata  (clean_tdata),
    .clean_tvalid (clean_tvalid)
  );

  // The top's own chains are stitched by the flow
  assign scan_out[20:16] = '0;

endmodule
