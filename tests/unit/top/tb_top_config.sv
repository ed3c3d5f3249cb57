// Settings the top bench hands to its ring stand-in.
package tb_top_config;

  logic         loaded = 1'b0;
  logic         enable = 1'b0;
  logic         clear = 1'b0;
  logic [7:0]   release_index = 8'd2;
  logic [7:0]   release_delay = 8'd16;
  logic [31:0]  nco_increment = '0;
  logic [511:0] delay = {64{8'd2}};
  logic [63:0]  mask = {8{8'hff}};

endpackage
