// Unit testbench of pimc_rls_engine, weights checked against the reference model
module tb_rls_engine;

  parameter int TAPS = 8;
  parameter int FRAMES = 60;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         release_start = 1'b0;
  logic         frame = 1'b0;
  logic [7:0]   mask0 = 8'hFF;
  logic [7:0]   mask1 = 8'hFF;
  logic [1:0]   enable = 2'b00;
  logic [15:0]  beta = 16'd65207;
  logic [15:0]  delta = 16'd256;
  logic [15:0]  floor_value = 16'd16;
  logic         snap_valid = 1'b0;
  logic [255:0] snap_x0 = '0;
  logic [255:0] snap_x1 = '0;
  logic [31:0]  snap_y0 = '0;
  logic [31:0]  snap_y1 = '0;
  logic [1:0]   snap_run = 2'b00;
  logic [255:0] weight0;
  logic [255:0] weight1;
  logic         weight_load;

  logic [703:0] stimulus [FRAMES];
  logic [511:0] expected [FRAMES];

  int cycle = 0;
  int frame_count = 0;
  int frame_start [FRAMES];
  int frame_of_load = -1;
  int loads = 0;
  int errors = 0;
  int expected_loads = 0;

  always #1 clk = ~clk;

  rls_dut #(
    .TAPS (TAPS)
  ) dut (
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

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stimulus
  initial begin
    $readmemh("stimulus.hex", stimulus);
    $readmemh("expected.hex", expected);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    for (int f = 0; f < FRAMES; f++) begin
      frame <= 1'b1;
      release_start <= stimulus[f][703];
      delta <= stimulus[f][687:672];
      mask0 <= stimulus[f][647:640];
      mask1 <= stimulus[f][639:632];
      enable <= stimulus[f][649:648];
      beta <= stimulus[f][631:616];
      floor_value <= stimulus[f][615:600];
      for (int c = 0; c < 256; c++) begin
        if (c == int'(stimulus[f][663:656])) begin
          snap_valid <= 1'b1;
          snap_run <= stimulus[f][653:652];
          snap_x0 <= stimulus[f][575:320];
          snap_x1 <= stimulus[f][319:64];
          snap_y0 <= stimulus[f][63:32];
          snap_y1 <= stimulus[f][31:0];
        end
        @(posedge clk);
        frame <= 1'b0;
        release_start <= 1'b0;
        snap_valid <= 1'b0;
        snap_x0 <= 'x;
        snap_x1 <= 'x;
        snap_y0 <= 'x;
        snap_y1 <= 'x;
      end
    end
    repeat (300) @(posedge clk);
    for (int f = 1; f < FRAMES; f++) begin
      if (!stimulus[f][703] && f + 1 < FRAMES && !stimulus[f + 1][703]) begin
        expected_loads++;
      end
    end
    $display("loads %0d of %0d, errors %0d", loads, expected_loads, errors);
    if (errors == 0 && loads == expected_loads) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Checks at every load strobe, in cycles as the engine sees them
  always @(posedge clk) begin
    if (frame) begin
      frame_start[frame_count] = cycle;
      frame_count++;
    end
    if (weight_load) begin
      frame_of_load = -1;
      for (int f = 0; f < FRAMES; f++) begin
        if (f < frame_count && cycle == frame_start[f] + 288) begin
          frame_of_load = f;
        end
      end
      loads++;
      if (frame_of_load < 1 || stimulus[frame_of_load][703]) begin
        $display("cycle %0d: load strobe at no frame + 288", cycle);
        errors++;
      end else if (weight0 !== expected[frame_of_load][511:256] || weight1 !== expected[frame_of_load][255:0]) begin
        errors++;
        if (errors < 6) begin
          $display("frame %0d: weights differ", frame_of_load);
          for (int t = 0; t < 8; t++) begin
            $display("  term %0d  branch 0 %h expected %h  branch 1 %h expected %h", t,
                     weight0[32 * t +: 32], expected[frame_of_load][256 + 32 * t +: 32],
                     weight1[32 * t +: 32], expected[frame_of_load][32 * t +: 32]);
          end
        end
      end
    end
  end

endmodule
