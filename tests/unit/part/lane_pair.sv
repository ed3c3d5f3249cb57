// Two lanes on their own clocks, started with skew against slot zero.
// lane_free runs the sources without a break; lane_clk is lane_free gated by
// lane_run, so a bench can stop a lane's clock while its data keeps going.
`timescale 1ps / 1fs
module lane_pair
  import part_bench_pkg::*;
#(
  parameter bit SKEW_PLUSARGS = 1'b0
) (
  input  logic [1:0]  lane_run,
  input  logic [1:0]  corrupt_header,
  output logic [1:0]  lane_free = '0,
  output logic [1:0]  lane_clk,
  output logic [65:0] lane_data [2]
);

  real lane_skew [2] = '{-32000.0, 49000.0};

  assign lane_clk = lane_free & lane_run;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    initial begin
      real start;
      if (SKEW_PLUSARGS) begin
        void'($value$plusargs($sformatf("skew%0d=%%f", lane), lane_skew[lane]));
      end
      start = 2.0 * CORE_HALF * SLOT_ZERO + lane_skew[lane];
      #(start);
      forever begin
        lane_free[lane] = 1'b1;
        #(LANE_PERIOD / 2.0);
        lane_free[lane] = 1'b0;
        #(LANE_PERIOD / 2.0);
      end
    end

    lane_source #(.SEED(11 + lane)) u_source (
      .clk            (lane_free[lane]),
      .offset         (7'(13 + 29 * lane)),
      .first_block    (32'd0),
      .corrupt_header (corrupt_header[lane]),
      .corrupt_pilot  (1'b0),
      .lane_tag       (8'(lane + 1)),
      .data           (lane_data[lane]),
      .block_number   ()
    );
  end

endmodule
