// Scheduler bench: slot times, release, arm, read and frame pulses, SYSREF grid.
module tb_scheduler;

  localparam int RELEASE_INDEX = 2;
  localparam int RELEASE_DELAY = 80;
  localparam int PERIOD = 53125;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sysref = 1'b0;
  logic loaded = 1'b0;
  logic enable = 1'b0;
  logic clear = 1'b0;
  logic slot;
  logic slot_release;
  logic slot_arm;
  logic slot_read;
  logic frame;
  logic run;
  logic arm_open;
  logic apply;
  logic phase_set;
  logic sysref_error;

  int cycle = 0;
  int first_edge = -1;
  int release_cycle = -1;
  int open_cycle = -1;
  int slot_count = 0;
  int errors = 0;

  pimc_scheduler dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sysref        (sysref),
    .loaded        (loaded),
    .enable        (enable),
    .clear         (clear),
    .release_index (8'(RELEASE_INDEX)),
    .release_delay (8'(RELEASE_DELAY)),
    .slot          (slot),
    .slot_release  (slot_release),
    .slot_arm      (slot_arm),
    .slot_read     (slot_read),
    .frame         (frame),
    .run           (run),
    .arm_open      (arm_open),
    .apply         (apply),
    .phase_set     (phase_set),
    .sysref_error  (sysref_error)
  );

  always #1 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic longint slot_offset(longint m);
    return (m * 53125 + 6143) / 6144;
  endfunction

  // Raise sysref so that edge `at` is the first to sample it high
  task automatic pulse_sysref(int at);
    while (cycle < at - 1) @(negedge clk);
    sysref = 1'b1;
    repeat (4) @(negedge clk);
    sysref = 1'b0;
  endtask

  // Check every strobe after the phase is set
  always @(negedge clk) begin
    if (first_edge >= 0 && cycle > first_edge) begin
      automatic longint expected = first_edge + 3 + slot_offset(slot_count);
      automatic int index = slot_count % 64;
      automatic int multiblock = slot_count / 64;
      automatic bit is_release = slot_count == 64 * RELEASE_INDEX + RELEASE_DELAY;
      automatic bit is_read = slot_count >= 64 * RELEASE_INDEX + RELEASE_DELAY && index == RELEASE_DELAY % 64;
      automatic bit is_arm = index == 32 && multiblock >= RELEASE_INDEX - 1;
      if (slot !== (cycle == expected)) begin
        $display("ERROR cycle %0d: slot %b, slot %0d expected at %0d", cycle, slot, slot_count, expected);
        errors++;
      end
      if (slot) begin
        if (slot_release !== is_release || slot_read !== is_read || slot_arm !== is_arm) begin
          $display("ERROR slot %0d: release %b read %b arm %b, expected %b %b %b",
                   slot_count, slot_release, slot_read, slot_arm, is_release, is_read, is_arm);
          errors++;
        end
        if (is_release) release_cycle = cycle;
        if (is_arm && open_cycle < 0) open_cycle = cycle;
        slot_count++;
      end else if (slot_release || slot_read || slot_arm) begin
        $display("ERROR cycle %0d: pulse outside a strobe", cycle);
        errors++;
      end
      if (cycle > first_edge + 1 && apply !== slot) begin
        $display("ERROR cycle %0d: apply %b with slot %b", cycle, apply, slot);
        errors++;
      end
      if (arm_open !== (open_cycle >= 0)) begin
        $display("ERROR cycle %0d: arm_open %b", cycle, arm_open);
        errors++;
      end
      if (run !== (release_cycle >= 0)) begin
        $display("ERROR cycle %0d: run %b", cycle, run);
        errors++;
      end
      if (frame !== (release_cycle >= 0 && (cycle - release_cycle) % 256 == 0)) begin
        $display("ERROR cycle %0d: frame %b", cycle, frame);
        errors++;
      end
    end else if (slot || apply !== 1'b1 || run) begin
      $display("ERROR cycle %0d: activity before the phase is set", cycle);
      errors++;
    end
  end

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // An edge before arming is ignored
    pulse_sysref(20);
    repeat (10) @(negedge clk);
    loaded = 1'b1;
    repeat (10) @(negedge clk);
    pulse_sysref(60);
    repeat (10) @(negedge clk);
    if (phase_set) begin
      $display("ERROR phase set while CONTROL.enable is low");
      errors++;
    end
    enable = 1'b1;

    first_edge = 100;
    pulse_sysref(first_edge);
    if (!phase_set) begin
      $display("ERROR phase not set");
      errors++;
    end

    // Edges on the grid change nothing
    pulse_sysref(first_edge + PERIOD);
    if (sysref_error) begin
      $display("ERROR sysref_error on a grid edge");
      errors++;
    end

    // An edge one cycle off the grid only sets the error
    pulse_sysref(first_edge + 2 * PERIOD + 1);
    repeat (3) @(negedge clk);
    if (!sysref_error) begin
      $display("ERROR off-grid edge not flagged");
      errors++;
    end
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    @(negedge clk);
    if (sysref_error) begin
      $display("ERROR sysref_error not cleared");
      errors++;
    end
    pulse_sysref(first_edge + 3 * PERIOD);
    repeat (1000) @(negedge clk);
    if (sysref_error) begin
      $display("ERROR sysref_error on a grid edge after the off-grid one");
      errors++;
    end

    $display("scheduler: %0d slots checked, release at cycle %0d, %0d errors", slot_count, release_cycle, errors);
    if (errors == 0) $display("PASS tb_scheduler");
    else $display("FAIL tb_scheduler");
    $finish;
  end

endmodule
