// Ring-to-core transfer of one register at a time, and the status return.
// The ring side holds a word (node, address, data) and raises a level
// request. The core side writes the word into its copies in a cycle with
// apply high, samples the status into its own held word at the same edge and
// raises the acknowledge, then lowers it once the request has fallen. The
// ring side takes the held status when it sees the acknowledge.
module pimc_ring_cross (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        status_rst_n,
  input  logic        item_ready,
  input  logic [2:0]  item_node,
  input  logic [4:0]  item_address,
  input  logic [31:0] item_data,
  output logic        take,
  output logic        done,
  output logic [42:0] ring_status,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apply,
  input  logic [42:0] core_status,
  output logic        core_write,
  output logic [2:0]  held_node,
  output logic [4:0]  held_address,
  output logic [31:0] held_data
);

  logic        request;
  logic        request_seen;
  logic        ack;
  logic        ack_seen;
  logic [42:0] status_held;

  // Ring side
  pimc_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  assign take = !request && !ack_seen && item_ready;
  assign done = request && ack_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      held_node <= item_node;
      held_address <= item_address;
      held_data <= item_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!status_rst_n) begin
      ring_status <= '0;
    end else if (done) begin
      ring_status <= status_held;
    end
  end

  // Core side
  // The core side resets with the core alone. The acknowledge resets high, so
  // that after a core reset the core waits for the request to fall and never
  // takes a word from before. A ring reset lowers the request: a word that the
  // core writes before it sees the fall was held whole since its take, and
  // the ring sends every register again after the reset.
  pimc_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign core_write = request_seen && !ack && apply;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack <= 1'b1;
    end else if (core_write) begin
      ack <= 1'b1;
    end else if (!request_seen) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_held <= '0;
    end else if (core_write) begin
      status_held <= core_status;
    end
  end

endmodule
