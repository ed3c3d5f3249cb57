// Slot scheduler. Once armed (copies loaded and CONTROL.enable set), the first
// SYSREF edge starts a phase accumulator that adds 6144 per cycle modulo
// 53125 and strobes a slot at every wrap, slot 0 three cycles after the edge
// was sampled. The accumulator repeats every 53,125 cycles, so it also checks
// later edges against the grid. Slots are counted into multiblocks to find
// the release, the arm slots and the read slots. Arming opens one multiblock
// before the release, at slot 64 (R - 1) + 32, so that every buffer can read
// word 0 of multiblock R in the release slot.
module pimc_scheduler (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sysref,
  input  logic       loaded,
  input  logic       enable,
  input  logic       clear,
  input  logic [7:0] release_index,
  input  logic [7:0] release_delay,
  output logic       slot,
  output logic       slot_release,
  output logic       slot_arm,
  output logic       slot_read,
  output logic       frame,
  output logic       run,
  output logic       arm_open,
  output logic       apply,
  output logic       phase_set,
  output logic       sysref_error
);

  localparam logic [15:0] STEP = 16'd6144;
  localparam logic [15:0] WRAP_LEVEL = 16'd46981;
  // Accumulator value in the cycle after an edge on the grid is sampled: the
  // phase is set to WRAP_LEVEL one cycle later, and that is 6144 further on.
  localparam logic [15:0] GRID_PHASE = 16'd40837;

  logic        sysref_sample;
  logic        sysref_last;
  logic        sysref_edge;
  logic [15:0] accumulator;
  logic        wrap;
  logic [5:0]  next_index;
  logic [8:0]  next_multiblock;
  logic [8:0]  release_multiblock;
  logic        release_hit;
  logic        read_hit;
  logic        arm_window;
  logic [7:0]  frame_count;

  // SYSREF edge
  always_ff @(posedge clk) begin
    sysref_sample <= sysref;
    sysref_last <= sysref_sample;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sysref_edge <= 1'b0;
    end else begin
      sysref_edge <= sysref_sample && !sysref_last;
    end
  end

  // Phase accumulator
  assign wrap = phase_set && accumulator >= WRAP_LEVEL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_set <= 1'b0;
      accumulator <= '0;
    end else if (!phase_set) begin
      if (sysref_edge && loaded && enable) begin
        phase_set <= 1'b1;
        accumulator <= WRAP_LEVEL;
      end
    end else if (wrap) begin
      accumulator <= accumulator - WRAP_LEVEL;
    end else begin
      accumulator <= accumulator + STEP;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sysref_error <= 1'b0;
    end else if (phase_set && sysref_edge && accumulator != GRID_PHASE) begin
      sysref_error <= 1'b1;
    end
  end

  // Index of the next slot
  // The multiblock count stops at the release, so it never wraps while it is
  // still needed.
  always_ff @(posedge clk) begin
    if (!rst_n || !phase_set) begin
      next_index <= '0;
      next_multiblock <= '0;
    end else if (wrap) begin
      next_index <= next_index + 6'd1;
      if (next_index == 6'd63 && !run) begin
        next_multiblock <= next_multiblock + 9'd1;
      end
    end
  end

  assign release_multiblock = {1'b0, release_index} + {7'd0, release_delay[7:6]};
  assign read_hit = next_index == release_delay[5:0];
  assign release_hit = !run && read_hit && next_multiblock == release_multiblock;
  assign arm_window = run || next_multiblock + 9'd1 >= {1'b0, release_index};

  // Slot strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
      slot_release <= 1'b0;
      slot_arm <= 1'b0;
      slot_read <= 1'b0;
      run <= 1'b0;
      arm_open <= 1'b0;
    end else begin
      slot <= wrap;
      slot_release <= wrap && release_hit;
      slot_arm <= wrap && next_index == 6'd32 && arm_window;
      slot_read <= wrap && read_hit && (run || release_hit);
      run <= run || (wrap && release_hit);
      arm_open <= arm_open || (wrap && next_index == 6'd32 && arm_window);
    end
  end

  // Frames every 256 cycles from the release strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= 1'b0;
      frame_count <= '0;
    end else if (wrap && release_hit) begin
      frame <= 1'b1;
      frame_count <= '0;
    end else begin
      frame <= run && frame_count == 8'd255;
      frame_count <= frame_count + 8'd1;
    end
  end

  assign apply = !phase_set || slot;

endmodule
