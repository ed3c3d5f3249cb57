// Lane PHY, block-facing pins: black-box view for the top floorplan.
//
// The PHY launches lane_dataN on the rising edge of lane_clkN. At our pins
// the word is valid from 1.0 ns to 5.7 ns after that edge, and we time it
// against the clock at the pin, not against a propagated tree. lane_rst_nN
// is asynchronous. Lanes are listed west to east as they leave the PHY,
// with the PLL between lanes 3 and 4. The order of single pins along the
// edge is in flow/phy/pin_order.txt.
(* blackbox *)
module pimc_phy (
  output wire        lane_clk0,
  output wire        lane_rst_n0,
  output wire [65:0] lane_data0,
  output wire        lane_clk1,
  output wire        lane_rst_n1,
  output wire [65:0] lane_data1,
  output wire        lane_clk2,
  output wire        lane_rst_n2,
  output wire [65:0] lane_data2,
  output wire        lane_clk3,
  output wire        lane_rst_n3,
  output wire [65:0] lane_data3,
  output wire        lane_clk4,
  output wire        lane_rst_n4,
  output wire [65:0] lane_data4,
  output wire        lane_clk5,
  output wire        lane_rst_n5,
  output wire [65:0] lane_data5,
  output wire        lane_clk6,
  output wire        lane_rst_n6,
  output wire [65:0] lane_data6,
  output wire        lane_clk7,
  output wire        lane_rst_n7,
  output wire [65:0] lane_data7
);

endmodule
