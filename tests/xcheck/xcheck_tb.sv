// Four-state run of pimc_top: the workload case through lane lock, release
// and RLS traffic, then each reset domain alone. No control output and no
// cleaned sample may be unknown once its domain has settled after reset.
`timescale 1ns/1ps
module xcheck_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real LANE_PERIOD = CORE_PERIOD * 53125.0 / 3072.0;
  localparam real RING_PERIOD = 10.0;
  localparam integer ORIGIN = 200;
  localparam integer SETTLE = 8;
  localparam integer K_SYSREF = 3;
  localparam integer TRAFFIC_SAMPLES = 300;
  localparam integer LANE_WORDS = 1024;
  localparam integer SAMPLES_MAX = 1024;
  localparam integer TX_MAX = 2048;
  localparam integer REGS_MAX = 256;

  reg          core_clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg  [7:0]   lane_clk = 8'd0;
  reg          core_rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg  [7:0]   lane_rst_n = 8'd0;
  reg          sysref = 1'b0;
  reg  [65:0]  lane_data [0:7];
  reg  [127:0] tx_tdata = 128'd0;
  reg  [3:0]   tx_tvalid = 4'd0;
  reg  [7:0]   ring_in_data = 8'd0;
  reg          ring_in_valid = 1'b0;
  wire [255:0] clean_tdata;
  wire [7:0]   clean_tvalid;
  wire [7:0]   ring_out_data;
  wire         ring_out_valid;
  wire [20:0]  scan_out;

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

  // Case
  string       case_dir;
  integer      sysref_cycle;
  integer      release_index;
  integer      release_delay;
  real         link_ns;
  integer      mb0;
  integer      samples;
  integer      latency_expected;
  integer      k_out;
  reg  [65:0]  lane_word [0:8*LANE_WORDS-1];
  integer      lane_count [0:7];
  reg  [31:0]  expected [0:8*SAMPLES_MAX-1];
  integer      tx_cycle [0:TX_MAX-1];
  reg  [127:0] tx_word [0:TX_MAX-1];
  integer      tx_count = 0;
  reg  [2:0]   regs_node [0:REGS_MAX-1];
  reg  [7:0]   regs_address [0:REGS_MAX-1];
  reg  [31:0]  regs_value [0:REGS_MAX-1];
  integer      regs_count = 0;
  integer      failures = 0;

  function integer open_case(input string name);
    integer fd;
    begin
      fd = $fopen({case_dir, "/", name}, "r");
      if (fd == 0) begin
        $display("XCHECK cannot open %s/%s", case_dir, name);
        $display("XCHECK FAIL");
        $finish;
      end
      open_case = fd;
    end
  endfunction

  task load_case;
    integer fd;
    integer got;
    integer lane;
    integer branch;
    integer index;
    integer cycle_value;
    reg [8*32-1:0] key;
    real number;
    reg [7:0] node;
    reg [7:0] address;
    reg [31:0] value;
    reg [65:0] word;
    reg [127:0] beat;
    begin
      fd = open_case("case.txt");
      while ($fscanf(fd, "%s %f", key, number) == 2) begin
        if (key == "sysref_cycle") sysref_cycle = $rtoi(number);
        if (key == "release_index") release_index = $rtoi(number);
        if (key == "release_delay") release_delay = $rtoi(number);
        if (key == "link_ns") link_ns = number;
        if (key == "mb0") mb0 = $rtoi(number);
        if (key == "samples") samples = $rtoi(number);
        if (key == "latency") latency_expected = $rtoi(number);
        if (key == "k_out") k_out = $rtoi(number);
      end
      $fclose(fd);

      fd = open_case("regs.txt");
      while (regs_count < REGS_MAX && $fscanf(fd, "%h %h %h", node, address, value) == 3) begin
        regs_node[regs_count] = node[2:0];
        regs_address[regs_count] = address;
        regs_value[regs_count] = value;
        regs_count = regs_count + 1;
      end
      $fclose(fd);

      fd = open_case("tx.txt");
      while (tx_count < TX_MAX && $fscanf(fd, "%d %h", cycle_value, beat) == 2) begin
        tx_cycle[tx_count] = cycle_value;
        tx_word[tx_count] = beat;
        tx_count = tx_count + 1;
      end
      $fclose(fd);

      for (lane = 0; lane < 8; lane = lane + 1) begin
        fd = open_case($sformatf("lane%0d.txt", lane));
        lane_count[lane] = 0;
        while (lane_count[lane] < LANE_WORDS && $fscanf(fd, "%h", word) == 1) begin
          lane_word[LANE_WORDS * lane + lane_count[lane]] = word;
          lane_count[lane] = lane_count[lane] + 1;
        end
        $fclose(fd);
      end

      fd = open_case("expected.txt");
      while ($fscanf(fd, "%d %d %h", branch, index, value) == 3) begin
        if (index < SAMPLES_MAX) expected[SAMPLES_MAX * branch + index] = value;
      end
      $fclose(fd);

      $display("XCHECK case %s: sysref %0d, release %0d + %0d slots, %0d register writes, %0d beats, %0d lane words",
               case_dir, sysref_cycle, release_index, release_delay, regs_count, tx_count, lane_count[0]);
    end
  endtask

  // Slot arithmetic
  function integer slot_offset(input integer m);
    begin
      if (m >= 0) slot_offset = (m * 53125 + 6143) / 6144;
      else slot_offset = -((-m * 53125) / 6144);
    end
  endfunction

  task delay_until(input real t);
    begin
      if (t > $realtime) #(t - $realtime);
    end
  endtask

  // Clocks
  // Edges come from absolute times, so the lane clocks keep their exact ratio
  // to the core clock. Core edge k is at (k + 1) periods, and cycle 0 is edge
  // ORIGIN, the first to sample core_rst_n high.
  reg setup_done = 1'b0;
  real origin_ns = CORE_PERIOD * (ORIGIN + 1);
  integer core_edges = 0;
  integer cycle = -ORIGIN;

  initial begin : core_clock
    integer k;
    wait (setup_done);
    k = 0;
    forever begin
      delay_until(CORE_PERIOD * (k + 1));
      core_clk = 1'b1;
      delay_until(CORE_PERIOD * (k + 1.5));
      core_clk = 1'b0;
      k = k + 1;
    end
  end

  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    cycle = core_edges - ORIGIN;
  end

  initial begin : ring_clock
    integer k;
    wait (setup_done);
    k = 0;
    forever begin
      delay_until(3.3 + RING_PERIOD * k);
      ring_clk = 1'b1;
      delay_until(3.3 + RING_PERIOD * (k + 0.5));
      ring_clk = 1'b0;
      k = k + 1;
    end
  end

  // Lanes
  // One lane at 0 and one at 81 ns of skew, the rest between. The word due
  // at a lane edge changes 1 ns after it and is captured by the next edge.
  real lane_skew [0:7];
  real lane_start [0:7];

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      initial begin : drive
        real edge_time;
        integer word;
        lane_data[lane] = 66'd0;
        wait (setup_done);
        edge_time = lane_start[lane] - LANE_PERIOD * $floor(lane_start[lane] / LANE_PERIOD);
        forever begin
          delay_until(edge_time);
          lane_clk[lane] = 1'b1;
          delay_until(edge_time + 1.0);
          word = $rtoi($floor((edge_time - lane_start[lane]) / LANE_PERIOD + 0.5));
          if (word >= 0 && word < lane_count[lane]) lane_data[lane] = lane_word[LANE_WORDS * lane + word];
          else lane_data[lane] = 66'd0;
          delay_until(edge_time + LANE_PERIOD / 2.0);
          lane_clk[lane] = 1'b0;
          edge_time = edge_time + LANE_PERIOD;
        end
      end
    end
  endgenerate

  // Transmit beats and SYSREF, driven on the falling edge for the next cycle
  integer tx_next = 0;
  always @(negedge core_clk) begin
    while (tx_next < tx_count && tx_cycle[tx_next] < cycle) tx_next = tx_next + 1;
    if (tx_next < tx_count && tx_cycle[tx_next] == cycle) begin
      tx_tdata <= tx_word[tx_next];
      tx_tvalid <= 4'hf;
    end else begin
      tx_tdata <= {$random, $random, $random, $random};
      tx_tvalid <= 4'h0;
    end
    sysref <= cycle >= sysref_cycle && cycle < sysref_cycle + 4;
  end

  // Ring packets
  task ring_write(input [2:0] node, input [7:0] address, input [31:0] value);
    integer index;
    reg [47:0] packet;
    begin
      packet = {1'b1, 1'b0, 3'd0, node, address, value};
      for (index = 0; index < 6; index = index + 1) begin
        @(negedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_data <= packet[47 - 8 * index -: 8];
      end
      @(negedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'd0;
    end
  endtask

  // Output checks
  // Each domain's outputs are checked from the eighth cycle after its reset
  // is released: clean_tvalid and scan_out on every core cycle, clean_tdata
  // of every branch whose valid bit is set, ring_out_valid on every ring
  // cycle and ring_out_data whenever ring_out_valid is set.
  integer core_settled = 0;
  integer ring_settled = 0;
  integer core_samples = 0;
  integer ring_samples = 0;
  integer valid_unknown = 0;
  integer scan_unknown = 0;
  integer data_unknown = 0;
  integer ring_valid_unknown = 0;
  integer ring_data_unknown = 0;
  integer ring_bytes = 0;
  integer cleaned [0:7];
  integer compared [0:7];
  integer mismatched [0:7];
  integer first_valid [0:7];
  integer changes [0:7];
  reg     comparing = 1'b0;
  integer branch;

  initial begin
    for (branch = 0; branch < 8; branch = branch + 1) begin
      cleaned[branch] = 0;
      compared[branch] = 0;
      mismatched[branch] = 0;
      first_valid[branch] = -1;
      changes[branch] = 0;
    end
  end

  always @(posedge core_clk) core_settled <= core_rst_n ? core_settled + 1 : 0;
  always @(posedge ring_clk) ring_settled <= ring_rst_n ? ring_settled + 1 : 0;

  always @(negedge core_clk) begin : core_check
    integer b;
    reg [31:0] value;
    if (core_settled > SETTLE) begin
      core_samples = core_samples + 1;
      if (^clean_tvalid === 1'bx) begin
        if (valid_unknown < 5) $display("XCHECK unknown clean_tvalid %b in cycle %0d", clean_tvalid, cycle);
        valid_unknown = valid_unknown + 1;
      end
      if (^scan_out === 1'bx) begin
        if (scan_unknown < 5) $display("XCHECK unknown scan_out %b in cycle %0d", scan_out, cycle);
        scan_unknown = scan_unknown + 1;
      end
      for (b = 0; b < 8; b = b + 1) begin
        if (clean_tvalid[b] === 1'b1) begin
          value = clean_tdata[32 * b +: 32];
          if (^value === 1'bx) begin
            if (data_unknown < 5) $display("XCHECK unknown cleaned sample %h on branch %0d in cycle %0d", value, b, cycle);
            data_unknown = data_unknown + 1;
          end
          if (first_valid[b] < 0) first_valid[b] = cycle;
          if (comparing && cleaned[b] < samples && cleaned[b] < SAMPLES_MAX) begin
            compared[b] = compared[b] + 1;
            if (value !== expected[SAMPLES_MAX * b + cleaned[b]]) begin
              if (mismatched[b] == 0)
                $display("XCHECK branch %0d sample %0d: cleaned %h, the model gives %h", b, cleaned[b], value,
                         expected[SAMPLES_MAX * b + cleaned[b]]);
              mismatched[b] = mismatched[b] + 1;
            end
          end
          cleaned[b] = cleaned[b] + 1;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_settled > SETTLE) begin
      ring_samples = ring_samples + 1;
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        if (ring_valid_unknown < 5) $display("XCHECK unknown ring_out_valid %b at %0t ps", ring_out_valid, $time);
        ring_valid_unknown = ring_valid_unknown + 1;
      end
      if (ring_out_valid === 1'b1) begin
        ring_bytes = ring_bytes + 1;
        if (^ring_out_data === 1'bx) begin
          if (ring_data_unknown < 5) $display("XCHECK unknown ring_out_data %b at %0t ps", ring_out_data, $time);
          ring_data_unknown = ring_data_unknown + 1;
        end
      end
    end
  end

  // RLS weight loads of each partition
  // read_slang elaborates the design into one module, so the paths below are
  // escaped names of that module's nets and register file instances.
  rls_monitor #(0) m_rls0 (.clk(core_clk), .load(dut.\u_part0.u_rls.weight_load ), .weight0(dut.\u_part0.u_rls.weight0 ),
                      .weight1(dut.\u_part0.u_rls.weight1 ));
  rls_monitor #(1) m_rls1 (.clk(core_clk), .load(dut.\u_part1.u_rls.weight_load ), .weight0(dut.\u_part1.u_rls.weight0 ),
                      .weight1(dut.\u_part1.u_rls.weight1 ));
  rls_monitor #(2) m_rls2 (.clk(core_clk), .load(dut.\u_part2.u_rls.weight_load ), .weight0(dut.\u_part2.u_rls.weight0 ),
                      .weight1(dut.\u_part2.u_rls.weight1 ));
  rls_monitor #(3) m_rls3 (.clk(core_clk), .load(dut.\u_part3.u_rls.weight_load ), .weight0(dut.\u_part3.u_rls.weight0 ),
                      .weight1(dut.\u_part3.u_rls.weight1 ));

  // Register file reads
  // Word 0 of a delay line holds basis sample 1 in its upper half. Its lower
  // half would hold sample 0, which does not exist, so it stays unwritten
  // until the line wraps and reads of sample 1 return it unknown. Those reads
  // are counted apart, and any other unknown read data fails the run.
  ram_monitor #(6) m_factor00 (.clk(core_clk), .macro_ren(dut.\u_part0.u_rls.u_factor0.u_macro .ren_in),
    .macro_raddr(dut.\u_part0.u_rls.u_factor0.u_macro .raddr_in), .macro_wen(dut.\u_part0.u_rls.u_factor0.u_macro .wen_in),
    .macro_waddr(dut.\u_part0.u_rls.u_factor0.u_macro .waddr_in), .macro_rdata(dut.\u_part0.u_rls.u_factor0.u_macro .rdata_out));
  ram_monitor #(6) m_factor01 (.clk(core_clk), .macro_ren(dut.\u_part0.u_rls.u_factor1.u_macro .ren_in),
    .macro_raddr(dut.\u_part0.u_rls.u_factor1.u_macro .raddr_in), .macro_wen(dut.\u_part0.u_rls.u_factor1.u_macro .wen_in),
    .macro_waddr(dut.\u_part0.u_rls.u_factor1.u_macro .waddr_in), .macro_rdata(dut.\u_part0.u_rls.u_factor1.u_macro .rdata_out));
  ram_monitor #(6) m_factor10 (.clk(core_clk), .macro_ren(dut.\u_part1.u_rls.u_factor0.u_macro .ren_in),
    .macro_raddr(dut.\u_part1.u_rls.u_factor0.u_macro .raddr_in), .macro_wen(dut.\u_part1.u_rls.u_factor0.u_macro .wen_in),
    .macro_waddr(dut.\u_part1.u_rls.u_factor0.u_macro .waddr_in), .macro_rdata(dut.\u_part1.u_rls.u_factor0.u_macro .rdata_out));
  ram_monitor #(6) m_factor11 (.clk(core_clk), .macro_ren(dut.\u_part1.u_rls.u_factor1.u_macro .ren_in),
    .macro_raddr(dut.\u_part1.u_rls.u_factor1.u_macro .raddr_in), .macro_wen(dut.\u_part1.u_rls.u_factor1.u_macro .wen_in),
    .macro_waddr(dut.\u_part1.u_rls.u_factor1.u_macro .waddr_in), .macro_rdata(dut.\u_part1.u_rls.u_factor1.u_macro .rdata_out));
  ram_monitor #(6) m_factor20 (.clk(core_clk), .macro_ren(dut.\u_part2.u_rls.u_factor0.u_macro .ren_in),
    .macro_raddr(dut.\u_part2.u_rls.u_factor0.u_macro .raddr_in), .macro_wen(dut.\u_part2.u_rls.u_factor0.u_macro .wen_in),
    .macro_waddr(dut.\u_part2.u_rls.u_factor0.u_macro .waddr_in), .macro_rdata(dut.\u_part2.u_rls.u_factor0.u_macro .rdata_out));
  ram_monitor #(6) m_factor21 (.clk(core_clk), .macro_ren(dut.\u_part2.u_rls.u_factor1.u_macro .ren_in),
    .macro_raddr(dut.\u_part2.u_rls.u_factor1.u_macro .raddr_in), .macro_wen(dut.\u_part2.u_rls.u_factor1.u_macro .wen_in),
    .macro_waddr(dut.\u_part2.u_rls.u_factor1.u_macro .waddr_in), .macro_rdata(dut.\u_part2.u_rls.u_factor1.u_macro .rdata_out));
  ram_monitor #(6) m_factor30 (.clk(core_clk), .macro_ren(dut.\u_part3.u_rls.u_factor0.u_macro .ren_in),
    .macro_raddr(dut.\u_part3.u_rls.u_factor0.u_macro .raddr_in), .macro_wen(dut.\u_part3.u_rls.u_factor0.u_macro .wen_in),
    .macro_waddr(dut.\u_part3.u_rls.u_factor0.u_macro .waddr_in), .macro_rdata(dut.\u_part3.u_rls.u_factor0.u_macro .rdata_out));
  ram_monitor #(6) m_factor31 (.clk(core_clk), .macro_ren(dut.\u_part3.u_rls.u_factor1.u_macro .ren_in),
    .macro_raddr(dut.\u_part3.u_rls.u_factor1.u_macro .raddr_in), .macro_wen(dut.\u_part3.u_rls.u_factor1.u_macro .wen_in),
    .macro_waddr(dut.\u_part3.u_rls.u_factor1.u_macro .waddr_in), .macro_rdata(dut.\u_part3.u_rls.u_factor1.u_macro .rdata_out));

  ram_monitor #(7, 1) m_line0 (.clk(core_clk), .macro_ren(dut.\u_delay_lines.u_line0.u_macro .ren_in),
    .macro_raddr(dut.\u_delay_lines.u_line0.u_macro .raddr_in), .macro_wen(dut.\u_delay_lines.u_line0.u_macro .wen_in),
    .macro_waddr(dut.\u_delay_lines.u_line0.u_macro .waddr_in), .macro_rdata(dut.\u_delay_lines.u_line0.u_macro .rdata_out));
  ram_monitor #(7, 1) m_line1 (.clk(core_clk), .macro_ren(dut.\u_delay_lines.u_line1.u_macro .ren_in),
    .macro_raddr(dut.\u_delay_lines.u_line1.u_macro .raddr_in), .macro_wen(dut.\u_delay_lines.u_line1.u_macro .wen_in),
    .macro_waddr(dut.\u_delay_lines.u_line1.u_macro .waddr_in), .macro_rdata(dut.\u_delay_lines.u_line1.u_macro .rdata_out));
  ram_monitor #(7, 1) m_line2 (.clk(core_clk), .macro_ren(dut.\u_delay_lines.u_line2.u_macro .ren_in),
    .macro_raddr(dut.\u_delay_lines.u_line2.u_macro .raddr_in), .macro_wen(dut.\u_delay_lines.u_line2.u_macro .wen_in),
    .macro_waddr(dut.\u_delay_lines.u_line2.u_macro .waddr_in), .macro_rdata(dut.\u_delay_lines.u_line2.u_macro .rdata_out));
  ram_monitor #(7, 1) m_line3 (.clk(core_clk), .macro_ren(dut.\u_delay_lines.u_line3.u_macro .ren_in),
    .macro_raddr(dut.\u_delay_lines.u_line3.u_macro .raddr_in), .macro_wen(dut.\u_delay_lines.u_line3.u_macro .wen_in),
    .macro_waddr(dut.\u_delay_lines.u_line3.u_macro .waddr_in), .macro_rdata(dut.\u_delay_lines.u_line3.u_macro .rdata_out));
  ram_monitor #(7, 1) m_line4 (.clk(core_clk), .macro_ren(dut.\u_delay_lines.u_line4.u_macro .ren_in),
    .macro_raddr(dut.\u_delay_lines.u_line4.u_macro .raddr_in), .macro_wen(dut.\u_delay_lines.u_line4.u_macro .wen_in),
    .macro_waddr(dut.\u_delay_lines.u_line4.u_macro .waddr_in), .macro_rdata(dut.\u_delay_lines.u_line4.u_macro .rdata_out));
  ram_monitor #(7, 1) m_line5 (.clk(core_clk), .macro_ren(dut.\u_delay_lines.u_line5.u_macro .ren_in),
    .macro_raddr(dut.\u_delay_lines.u_line5.u_macro .raddr_in), .macro_wen(dut.\u_delay_lines.u_line5.u_macro .wen_in),
    .macro_waddr(dut.\u_delay_lines.u_line5.u_macro .waddr_in), .macro_rdata(dut.\u_delay_lines.u_line5.u_macro .rdata_out));
  ram_monitor #(7, 1) m_line6 (.clk(core_clk), .macro_ren(dut.\u_delay_lines.u_line6.u_macro .ren_in),
    .macro_raddr(dut.\u_delay_lines.u_line6.u_macro .raddr_in), .macro_wen(dut.\u_delay_lines.u_line6.u_macro .wen_in),
    .macro_waddr(dut.\u_delay_lines.u_line6.u_macro .waddr_in), .macro_rdata(dut.\u_delay_lines.u_line6.u_macro .rdata_out));
  ram_monitor #(7, 1) m_line7 (.clk(core_clk), .macro_ren(dut.\u_delay_lines.u_line7.u_macro .ren_in),
    .macro_raddr(dut.\u_delay_lines.u_line7.u_macro .raddr_in), .macro_wen(dut.\u_delay_lines.u_line7.u_macro .wen_in),
    .macro_waddr(dut.\u_delay_lines.u_line7.u_macro .waddr_in), .macro_rdata(dut.\u_delay_lines.u_line7.u_macro .rdata_out));

  // Bad input: unknown read data on one factor memory for one frame
  initial begin
    if ($test$plusargs("force_factor_x")) begin
      wait (cycle == sysref_cycle + K_SYSREF + slot_offset(64 * release_index + release_delay) + 600);
      $display("XCHECK forcing u_part1.u_rls.u_factor0 read data to X in cycles %0d to %0d", cycle, cycle + 255);
      force dut.\u_part1.u_rls.u_factor0.u_macro .rdata_out = {64{1'bx}};
      wait (cycle == sysref_cycle + K_SYSREF + slot_offset(64 * release_index + release_delay) + 856);
      release dut.\u_part1.u_rls.u_factor0.u_macro .rdata_out;
    end
  end

  // Sequence
  integer release_cycle;
  integer traffic_end;
  integer index;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/workload";
    load_case;
    lane_skew[0] = 37.2;
    lane_skew[1] = 0.0;
    lane_skew[2] = 64.9;
    lane_skew[3] = 12.5;
    lane_skew[4] = 81.0;
    lane_skew[5] = 50.3;
    lane_skew[6] = 24.8;
    lane_skew[7] = 70.6;
    for (index = 0; index < 8; index = index + 1) begin
      lane_start[index] = origin_ns + (sysref_cycle + K_SYSREF + slot_offset(64 * mb0)) * CORE_PERIOD
                        + link_ns + lane_skew[index];
    end
    release_cycle = sysref_cycle + K_SYSREF + slot_offset(64 * release_index + release_delay) + k_out;
    traffic_end = sysref_cycle + K_SYSREF + slot_offset(64 * release_index + release_delay + TRAFFIC_SAMPLES) + k_out;
    setup_done = 1'b1;

    // Resets: lanes, then the ring, then the core
    #50;
    for (index = 0; index < 8; index = index + 1) begin
      #(0.6 * index);
      lane_rst_n[index] = 1'b1;
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    while (core_edges < ORIGIN) @(negedge core_clk);
    core_rst_n = 1'b1;

    for (index = 0; index < regs_count; index = index + 1) begin
      ring_write(regs_node[index], regs_address[index], regs_value[index]);
    end
    $display("XCHECK register writes done in cycle %0d", cycle);
    comparing = 1'b1;
    wait (cycle > traffic_end);
    comparing = 1'b0;
    $display("XCHECK traffic to cycle %0d", cycle);

    // Each domain's reset alone
    lane_rst_n[3] = 1'b0;
    #100;
    lane_rst_n[3] = 1'b1;
    #300;

    ring_rst_n = 1'b0;
    #100;
    ring_rst_n = 1'b1;
    #300;

    @(negedge core_clk);
    core_rst_n = 1'b0;
    #50;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    #300;

    report;
    $finish;
  end

  task report;
    integer b;
    integer p;
    integer running;
    integer updating;
    integer factor_reads;
    integer factor_unwritten;
    integer factor_unknown;
    integer line_reads;
    integer line_unknown;
    integer line_low0;
    begin
      running = 0;
      updating = 0;
      for (b = 0; b < 8; b = b + 1) begin
        $display("XCHECK branch %0d: first sample in cycle %0d, %0d samples, %0d compared with the model, %0d differ, %0d weight changes",
                 b, first_valid[b], cleaned[b], compared[b], mismatched[b], changes[b]);
        if (first_valid[b] == release_cycle && compared[b] >= TRAFFIC_SAMPLES && mismatched[b] == 0) running = running + 1;
        if (changes[b] >= 2) updating = updating + 1;
      end
      factor_reads = m_factor00.reads + m_factor01.reads + m_factor10.reads + m_factor11.reads
                   + m_factor20.reads + m_factor21.reads + m_factor30.reads + m_factor31.reads;
      factor_unwritten = m_factor00.unwritten + m_factor01.unwritten + m_factor10.unwritten + m_factor11.unwritten
                       + m_factor20.unwritten + m_factor21.unwritten + m_factor30.unwritten + m_factor31.unwritten;
      factor_unknown = m_factor00.unknown + m_factor01.unknown + m_factor10.unknown + m_factor11.unknown
                     + m_factor20.unknown + m_factor21.unknown + m_factor30.unknown + m_factor31.unknown;
      line_reads = m_line0.reads + m_line1.reads + m_line2.reads + m_line3.reads
                 + m_line4.reads + m_line5.reads + m_line6.reads + m_line7.reads;
      line_unknown = m_line0.unknown + m_line1.unknown + m_line2.unknown + m_line3.unknown
                   + m_line4.unknown + m_line5.unknown + m_line6.unknown + m_line7.unknown;
      line_low0 = m_line0.unknown_low0 + m_line1.unknown_low0 + m_line2.unknown_low0 + m_line3.unknown_low0
                + m_line4.unknown_low0 + m_line5.unknown_low0 + m_line6.unknown_low0 + m_line7.unknown_low0;
      $display("XCHECK release in cycle %0d (latency %0d, the case gives %0d), traffic to cycle %0d, run ends in cycle %0d",
               release_cycle, release_cycle - sysref_cycle - slot_offset(64 * release_index), latency_expected,
               traffic_end, cycle);
      $display("XCHECK %0d of 8 branches ran from the release and matched the model, %0d with the RLS updating",
               running, updating);
      $display("XCHECK weight loads per partition: %0d %0d %0d %0d, %0d with unknown weights",
               m_rls0.loads, m_rls1.loads, m_rls2.loads, m_rls3.loads,
               m_rls0.unknown + m_rls1.unknown + m_rls2.unknown + m_rls3.unknown);
      $display("XCHECK factor memories: %0d reads, %0d of words never written, %0d with unknown data",
               factor_reads, factor_unwritten, factor_unknown);
      $display("XCHECK delay lines: %0d reads, %0d of word 0 with its lower half unknown, %0d other reads with unknown data",
               line_reads, line_low0, line_unknown);
      $display("XCHECK clean_tvalid and scan_out: %0d core cycles, %0d and %0d unknown", core_samples,
               valid_unknown, scan_unknown);
      $display("XCHECK cleaned samples: %0d, %0d unknown", cleaned[0] + cleaned[1] + cleaned[2] + cleaned[3]
               + cleaned[4] + cleaned[5] + cleaned[6] + cleaned[7], data_unknown);
      $display("XCHECK ring_out_valid: %0d ring cycles, %0d unknown; ring_out_data: %0d bytes, %0d unknown",
               ring_samples, ring_valid_unknown, ring_bytes, ring_data_unknown);
      if (valid_unknown + scan_unknown + data_unknown + ring_valid_unknown + ring_data_unknown == 0
          && m_rls0.unknown + m_rls1.unknown + m_rls2.unknown + m_rls3.unknown == 0
          && factor_unwritten + factor_unknown + line_unknown == 0
          && running == 8 && updating >= 2 && core_samples > 0 && ring_bytes > 0)
        $display("XCHECK PASS");
      else
        $display("XCHECK FAIL");
    end
  endtask

endmodule

// Counts weight loads of one partition and the branches' weight changes.
module rls_monitor #(
  parameter integer PART = 0
) (
  input wire         clk,
  input wire         load,
  input wire [255:0] weight0,
  input wire [255:0] weight1
);

  integer loads = 0;
  integer unknown = 0;
  reg [255:0] last0 = 256'd0;
  reg [255:0] last1 = 256'd0;

  always @(negedge clk) begin
    if (load === 1'b1) begin
      loads = loads + 1;
      if (^{weight0, weight1} === 1'bx) begin
        if (unknown == 0) $display("XCHECK unknown weights in %m at %0t ps", $time);
        unknown = unknown + 1;
      end else begin
        if (weight0 != last0) xcheck_tb.changes[2 * PART] = xcheck_tb.changes[2 * PART] + 1;
        if (weight1 != last1) xcheck_tb.changes[2 * PART + 1] = xcheck_tb.changes[2 * PART + 1] + 1;
        last0 = weight0;
        last1 = weight1;
      end
    end
  end

endmodule

// Reads of one register file: all of them, those of a word never written,
// and those that return unknown data. Read and write act on the next rising
// edge, and a read of the word being written returns the old word.
module ram_monitor #(
  parameter integer ADDRESS_BITS = 6,
  parameter integer DELAY_LINE = 0
) (
  input wire                    clk,
  input wire                    macro_ren,
  input wire [ADDRESS_BITS-1:0] macro_raddr,
  input wire                    macro_wen,
  input wire [ADDRESS_BITS-1:0] macro_waddr,
  input wire [63:0]             macro_rdata
);

  integer reads = 0;
  integer unwritten = 0;
  integer unknown = 0;
  integer unknown_low0 = 0;
  reg     pending = 1'b0;
  reg [ADDRESS_BITS-1:0] pending_address;
  reg     written [0:(1 << ADDRESS_BITS) - 1];
  integer index;

  initial begin
    for (index = 0; index < (1 << ADDRESS_BITS); index = index + 1) written[index] = 1'b0;
  end

  always @(negedge clk) begin
    if (pending && ^macro_rdata === 1'bx) begin
      if (DELAY_LINE && pending_address === 0 && ^macro_rdata[63:32] !== 1'bx) unknown_low0 = unknown_low0 + 1;
      else unknown = unknown + 1;
    end
    pending = macro_ren === 1'b1;
    pending_address = macro_raddr;
    if (pending) begin
      reads = reads + 1;
      if (!written[macro_raddr]) unwritten = unwritten + 1;
    end
    if (macro_wen === 1'b1) written[macro_waddr] = 1'b1;
  end

endmodule
