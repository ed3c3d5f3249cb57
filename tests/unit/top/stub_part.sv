// Stand-in for the partition: a cleaned sample is the slot's position-0 basis value, LATENCY cycles after sched_slot.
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

  localparam int LATENCY = 4;

  logic released;
  logic [LATENCY-1:0] valid_pipe;
  logic [31:0] data_pipe0 [LATENCY];
  logic [31:0] data_pipe1 [LATENCY];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      released <= 1'b0;
      valid_pipe <= '0;
    end else begin
      released <= released || (sched_slot && sched_release);
      valid_pipe <= {valid_pipe[LATENCY-2:0], sched_slot && (released || sched_release)};
    end
    data_pipe0[0] <= basis_data0;
    data_pipe1[0] <= basis_data1;
    for (int stage = 1; stage < LATENCY; stage++) begin
      data_pipe0[stage] <= data_pipe0[stage-1];
      data_pipe1[stage] <= data_pipe1[stage-1];
    end
  end

  assign clean_valid0 = valid_pipe[LATENCY-1];
  assign clean_valid1 = valid_pipe[LATENCY-1];
  assign clean_data0 = data_pipe0[LATENCY-1];
  assign clean_data1 = data_pipe1[LATENCY-1];
  assign stat_lane0 = '0;
  assign stat_lane1 = '0;
  assign scan_out = '0;

endmodule
