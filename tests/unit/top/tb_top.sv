// Top bench: pimc_top with stand-ins for the ring and the partitions. It plays
// a stimulus written by run_benches.py and logs what the datapath does, which
// the script compares with the reference model.
module tb_top;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         sysref = 1'b0;
  logic [127:0] tx_tdata = '0;
  logic [3:0]   tx_tvalid = '0;
  logic [255:0] clean_tdata;
  logic [7:0]   clean_tvalid;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [20:0]  scan_out;

  int cycle = 0;
  int sysref_cycle;
  int run_cycles;
  int stimulus;
  int log;
  int next_beat_cycle;
  logic [3:0]   next_beat_valid;
  logic [127:0] next_beat_data;
  int mask_cycle;
  logic [63:0] mask_value;
  string path;

  pimc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .sysref         (sysref),
    .lane_clk0      (1'b0),
    .lane_clk1      (1'b0),
    .lane_clk2      (1'b0),
    .lane_clk3      (1'b0),
    .lane_clk4      (1'b0),
    .lane_clk5      (1'b0),
    .lane_clk6      (1'b0),
    .lane_clk7      (1'b0),
    .lane_rst_n0    (1'b0),
    .lane_rst_n1    (1'b0),
    .lane_rst_n2    (1'b0),
    .lane_rst_n3    (1'b0),
    .lane_rst_n4    (1'b0),
    .lane_rst_n5    (1'b0),
    .lane_rst_n6    (1'b0),
    .lane_rst_n7    (1'b0),
    .lane_data0     ('0),
    .lane_data1     ('0),
    .lane_data2     ('0),
    .lane_data3     ('0),
    .lane_data4     ('0),
    .lane_data5     ('0),
    .lane_data6     ('0),
    .lane_data7     ('0),
    .tx_tdata       (tx_tdata),
    .tx_tvalid      (tx_tvalid),
    .clean_tdata    (clean_tdata),
    .clean_tvalid   (clean_tvalid),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b0),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  always #1 core_clk = ~core_clk;

  always @(posedge core_clk) cycle <= cycle + 1;

  // Stimulus: inputs change at the falling edge, so edge `cycle + 1` samples them
  task automatic read_beat();
    if ($fscanf(stimulus, "%d %h %h\n", next_beat_cycle, next_beat_valid, next_beat_data) != 3) begin
      next_beat_cycle = -1;
    end
  endtask

  always @(negedge core_clk) begin
    sysref <= cycle + 1 >= sysref_cycle && cycle + 1 < sysref_cycle + 4;
    if (next_beat_cycle == cycle + 1) begin
      tx_tvalid <= next_beat_valid;
      tx_tdata <= next_beat_data;
      read_beat();
    end else begin
      tx_tvalid <= '0;
      tx_tdata <= {4{32'hdead0bad}};
    end
    if (mask_cycle == cycle) begin
      tb_top_config::mask = mask_value;
    end
  end

  // Log, sampled after each rising edge
  always @(negedge core_clk) begin
    if (dut.u_scheduler.slot) begin
      $fdisplay(log, "T %0d %0d %0d", cycle, dut.u_scheduler.slot_release, dut.u_scheduler.run);
    end
    if (dut.u_basis_gen.u_nco.position == 3'd0 && dut.u_basis_gen.active) begin
      $fdisplay(log, "X %0d %h", cycle, dut.u_tx_input.sample);
    end
    if (dut.u_basis_gen.basis_valid) begin
      $fdisplay(log, "B %0d %0d %h", cycle, dut.u_basis_gen.basis_term, dut.u_basis_gen.basis_data);
    end
    if (dut.u_part0.sched_run || dut.u_part0.sched_slot) begin
      $fdisplay(log, "P %0d 0 %b%b%b%b%b%b %h %h %h %0d %h %0d", cycle,
                dut.u_part0.sched_slot, dut.u_part0.sched_arm, dut.u_part0.sched_read,
                dut.u_part0.sched_frame, dut.u_part0.sched_release, dut.u_part0.sched_run,
                dut.u_part0.cfg_mask0, dut.u_part0.cfg_mask1,
                dut.u_part0.basis_data0, dut.u_part0.basis_term0,
                dut.u_part0.basis_data1, dut.u_part0.basis_term1);
      $fdisplay(log, "P %0d 1 %b%b%b%b%b%b %h %h %h %0d %h %0d", cycle,
                dut.u_part1.sched_slot, dut.u_part1.sched_arm, dut.u_part1.sched_read,
                dut.u_part1.sched_frame, dut.u_part1.sched_release, dut.u_part1.sched_run,
                dut.u_part1.cfg_mask0, dut.u_part1.cfg_mask1,
                dut.u_part1.basis_data0, dut.u_part1.basis_term0,
                dut.u_part1.basis_data1, dut.u_part1.basis_term1);
      $fdisplay(log, "P %0d 2 %b%b%b%b%b%b %h %h %h %0d %h %0d", cycle,
                dut.u_part2.sched_slot, dut.u_part2.sched_arm, dut.u_part2.sched_read,
                dut.u_part2.sched_frame, dut.u_part2.sched_release, dut.u_part2.sched_run,
                dut.u_part2.cfg_mask0, dut.u_part2.cfg_mask1,
                dut.u_part2.basis_data0, dut.u_part2.basis_term0,
                dut.u_part2.basis_data1, dut.u_part2.basis_term1);
      $fdisplay(log, "P %0d 3 %b%b%b%b%b%b %h %h %h %0d %h %0d", cycle,
                dut.u_part3.sched_slot, dut.u_part3.sched_arm, dut.u_part3.sched_read,
                dut.u_part3.sched_frame, dut.u_part3.sched_release, dut.u_part3.sched_run,
                dut.u_part3.cfg_mask0, dut.u_part3.cfg_mask1,
                dut.u_part3.basis_data0, dut.u_part3.basis_term0,
                dut.u_part3.basis_data1, dut.u_part3.basis_term1);
    end
    if (clean_tvalid != 8'd0) begin
      $fdisplay(log, "O %0d %h", cycle, clean_tvalid);
    end
  end

  initial begin
    int release_index;
    int release_delay;
    int nco_increment;
    int value;
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    stimulus = $fopen(path, "r");
    if (!$value$plusargs("log=%s", path)) $fatal(1, "no +log");
    log = $fopen(path, "w");
    value = $fscanf(stimulus, "%d %d %d %d %d %d %h\n", sysref_cycle, release_index, release_delay,
                    nco_increment, run_cycles, mask_cycle, mask_value);
    tb_top_config::release_index = 8'(release_index);
    tb_top_config::release_delay = 8'(release_delay);
    tb_top_config::nco_increment = 32'(nco_increment);
    for (int index = 0; index < 64; index++) begin
      value = $fscanf(stimulus, "%d", release_index);
      tb_top_config::delay[8*index +: 8] = 8'(release_index);
    end
    read_beat();

    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    tb_top_config::loaded = 1'b1;
    tb_top_config::enable = 1'b1;
    while (cycle < run_cycles) @(negedge core_clk);
    $fdisplay(log, "F %0d %h", cycle, dut.core_status);
    $fclose(log);
    $finish;
  end

endmodule
