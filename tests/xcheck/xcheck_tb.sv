// Four-state reset check of pimc_top: no control output is unknown once its
// domain has been out of reset for a few cycles.
`timescale 1ns/1ps
module xcheck_tb;

  localparam real CORE_HALF = 0.4705;
  localparam real LANE_HALF = 8.138;
  localparam real RING_HALF = 5.0;
  localparam int SETTLE = 8;

  reg         core_clk = 1'b0;
  reg         ring_clk = 1'b0;
  reg  [7:0]  lane_clk = 8'd0;
  reg         core_rst_n = 1'b0;
  reg         ring_rst_n = 1'b0;
  reg  [7:0]  lane_rst_n = 8'd0;
  reg         sysref = 1'b0;
  reg  [65:0] lane_data [0:7];
  reg  [127:0] tx_tdata = {4{32'h1000_0800}};
  reg  [3:0]  tx_tvalid = 4'd0;
  reg  [7:0]  ring_in_data = 8'd0;
  reg         ring_in_valid = 1'b0;
  wire [255:0] clean_tdata;
  wire [7:0]  clean_tvalid;
  wire [7:0]  ring_out_data;
  wire        ring_out_valid;
  wire [20:0] scan_out;

  pimc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .sysref         (sysref),
    .lane_clk0      (lane_clk[0]),
    .lane_clk1      (lane_clk[1]),
    .lane_clk2      (lane_clk[2]),
    .lane_clk3      (lane_clk[3]),
    .lane_clk4      (lane_clk[4]),
    .lane_clk5      (lane_clk[5]),
    .lane_clk6      (lane_clk[6]),
    .lane_clk7      (lane_clk[7]),
    .lane_rst_n0    (lane_rst_n[0]),
    .lane_rst_n1    (lane_rst_n[1]),
    .lane_rst_n2    (lane_rst_n[2]),
    .lane_rst_n3    (lane_rst_n[3]),
    .lane_rst_n4    (lane_rst_n[4]),
    .lane_rst_n5    (lane_rst_n[5]),
    .lane_rst_n6    (lane_rst_n[6]),
    .lane_rst_n7    (lane_rst_n[7]),
    .lane_data0     (lane_data[0]),
    .lane_data1     (lane_data[1]),
    .lane_data2     (lane_data[2]),
    .lane_data3     (lane_data[3]),
    .lane_data4     (lane_data[4]),
    .lane_data5     (lane_data[5]),
    .lane_data6     (lane_data[6]),
    .lane_data7     (lane_data[7]),
    .tx_tdata       (tx_tdata),
    .tx_tvalid      (tx_tvalid),
    .clean_tdata    (clean_tdata),
    .clean_tvalid   (clean_tvalid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (21'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  always #CORE_HALF core_clk = ~core_clk;
  always #RING_HALF ring_clk = ~ring_clk;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      initial begin
        lane_data[lane] = {33'h0_5555_5555, 33'h1_aaaa_aaaa};
        #(1.7 * lane);
        forever #LANE_HALF lane_clk[lane] = ~lane_clk[lane];
      end
    end
  endgenerate

  // Transmit beats every eighth core cycle
  integer core_cycle = 0;
  always @(negedge core_clk) begin
    core_cycle = core_cycle + 1;
    tx_tvalid <= (core_cycle % 8 == 0) ? 4'hf : 4'h0;
  end

  // Ring packets
  task ring_write(input [2:0] node, input [7:0] address, input [31:0] value);
    integer index;
    reg [7:0] bytes [0:5];
    begin
      bytes[0] = {1'b1, 1'b0, 3'd0, node};
      bytes[1] = address;
      bytes[2] = value[31:24];
      bytes[3] = value[23:16];
      bytes[4] = value[15:8];
      bytes[5] = value[7:0];
      for (index = 0; index < 6; index = index + 1) begin
        @(negedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_data <= bytes[index];
      end
      @(negedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'd0;
    end
  endtask

  task configure;
    begin
      ring_write(3'd0, 8'h02, 32'd1);
      ring_write(3'd0, 8'h01, 32'd1);
    end
  endtask

  task sysref_pulse;
    begin
      @(negedge core_clk);
      sysref <= 1'b1;
      repeat (4) @(negedge core_clk);
      sysref <= 1'b0;
    end
  endtask

  // Samples after each domain has settled
  integer core_settled = 0;
  integer ring_settled = 0;
  integer core_samples = 0;
  integer ring_samples = 0;
  integer clean_unknown = 0;
  integer scan_unknown = 0;
  integer ring_unknown = 0;
  integer clean_high = 0;
  integer ring_high = 0;

  always @(negedge core_clk) begin
    core_settled = core_rst_n ? core_settled + 1 : 0;
    if (core_settled > SETTLE) begin
      core_samples = core_samples + 1;
      if (^clean_tvalid === 1'bx) begin
        if (clean_unknown < 5) $display("XCHECK unknown clean_tvalid %b at %0t ps", clean_tvalid, $time);
        clean_unknown = clean_unknown + 1;
      end
      if (^scan_out === 1'bx) begin
        if (scan_unknown < 5) $display("XCHECK unknown scan_out %b at %0t ps", scan_out, $time);
        scan_unknown = scan_unknown + 1;
      end
      if (^clean_tvalid !== 1'bx && clean_tvalid != 8'd0) clean_high = clean_high + 1;
    end
  end

  always @(negedge ring_clk) begin
    ring_settled = ring_rst_n ? ring_settled + 1 : 0;
    if (ring_settled > SETTLE) begin
      ring_samples = ring_samples + 1;
      if (ring_out_valid === 1'bx || ring_out_valid === 1'bz) begin
        if (ring_unknown < 5) $display("XCHECK unknown ring_out_valid %b at %0t ps", ring_out_valid, $time);
        ring_unknown = ring_unknown + 1;
      end
      if (ring_out_valid === 1'b1) ring_high = ring_high + 1;
    end
  end

  // Reset sequence: all together, then each domain alone
  // The ring sends every register to the core before the scheduler can arm,
  // which takes about 5.7 us, so SYSREF comes at 6 us. Slots then run and the
  // scheduler releases, but the constant lane words never lock, so every
  // branch stays muted and the run stays short.
  initial begin
    #100;
    ring_rst_n = 1'b1;
    #20;
    core_rst_n = 1'b1;
    lane_rst_n = 8'hff;
    configure;
    #5700;
    sysref_pulse;
    #1200;

    lane_rst_n[3] = 1'b0;
    #100;
    lane_rst_n[3] = 1'b1;
    #300;

    ring_rst_n = 1'b0;
    #100;
    ring_rst_n = 1'b1;
    #300;

    core_rst_n = 1'b0;
    #50;
    core_rst_n = 1'b1;
    #300;

    $display("XCHECK clean_tvalid: %0d core samples, %0d with a valid bit set, %0d unknown",
             core_samples, clean_high, clean_unknown);
    $display("XCHECK scan_out: %0d core samples, %0d unknown", core_samples, scan_unknown);
    $display("XCHECK ring_out_valid: %0d ring samples, %0d high, %0d unknown",
             ring_samples, ring_high, ring_unknown);
    if (clean_unknown + scan_unknown + ring_unknown == 0 && core_samples > 0 && ring_samples > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
