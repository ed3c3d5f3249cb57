// Engine under test, from the Yosys-read netlist, which keeps no parameters
module rls_dut #(
  parameter int TAPS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         release_start,
  input  logic         frame,
  input  logic [7:0]   mask0,
  input  logic [7:0]   mask1,
  input  logic [1:0]   enable,
  input  logic [15:0]  beta,
  input  logic [15:0]  delta,
  input  logic [15:0]  floor_value,
  input  logic         snap_valid,
  input  logic [255:0] snap_x0,
  input  logic [255:0] snap_x1,
  input  logic [31:0]  snap_y0,
  input  logic [31:0]  snap_y1,
  input  logic [1:0]   snap_run,
  output logic [255:0] weight0,
  output logic [255:0] weight1,
  output logic         weight_load
);

  pimc_rls_engine u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .release_start (release_start),
    .frame         (frame),
    .mask0         (mask0),
    .mask1         (mask1),
    .enable        (enable),
    .beta          (beta),
    .delta         (delta),
    .floor_value   (floor_value),
    .snap_valid    (snap_valid),
    .snap_x0       (snap_x0),
    .snap_x1       (snap_x1),
    .snap_y0       (snap_y0),
    .snap_y1       (snap_y1),
    .snap_run      (snap_run),
    .weight0       (weight0),
    .weight1       (weight1),
    .weight_load   (weight_load)
  );

endmodule
