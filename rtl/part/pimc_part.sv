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

endmodule
