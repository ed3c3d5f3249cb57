// Register ring: five nodes in a chain on ring_clk, node 0 first, and the
// copies of their registers in the core. A write marks its register to be
// sent, and the marked registers cross to the core one at a time, lowest node
// and address first. After a reset of either side every register is marked,
// and a last transfer sets cfg_loaded once all of them have been sent.
module pimc_ring (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_rst_sync_n,
  input  logic         test_mode,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         apply,
  output logic         cfg_loaded,
  output logic         cfg_enable,
  output logic         cfg_clear,
  output logic [7:0]   cfg_release_index,
  output logic [7:0]   cfg_release_delay,
  output logic [31:0]  cfg_nco_increment,
  output logic [511:0] cfg_delay,
  output logic [63:0]  cfg_mask,
  output logic [7:0]   cfg_rls_enable,
  output logic [63:0]  cfg_beta,
  output logic [63:0]  cfg_delta,
  output logic [63:0]  cfg_floor,
  input  logic [11:0]  core_status,
  input  logic [31:0]  part_status
);

  localparam logic [2:0] LOADED = 3'd5;
  localparam logic [2:0] NONE = 3'd7;

  logic        ring_rst_sync_n;
  logic        core_in_ring_n;
  logic        ring_in_core_n;
  logic        state_rst_n;
  logic        copies_rst_n;
  wire [5:0]        link_valid;
  wire [5:0][7:0]   link_data;
  wire [5:0]        link_ack;
  logic        entry_pass;
  logic        entry_drop;
  logic [4:0][11:0] node_status;
  wire [4:0]        pending;
  wire [4:0][4:0]   pending_address;
  wire [4:0][31:0]  pending_data;
  wire [4:0]        port_busy;
  logic [4:0]       sent;
  logic [2:0]  first;
  logic        any_pending;
  logic        load_pending;
  logic        loaded;
  logic        item_ready;
  logic [2:0]  item_node;
  logic        take;
  logic        done;
  logic [42:0] ring_status;
  logic        core_write;
  logic [2:0]  held_node;
  logic [4:0]  held_address;
  logic [31:0] held_data;

  // Resets
  pimc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  pimc_reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_in_ring_n)
  );

  pimc_reset_sync u_ring_reset_core (
    .clk       (core_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_in_core_n)
  );

  // A synchronizer's output falls asynchronously. The ring side in a core
  // reset and the core side in a ring reset keep running, so each takes the
  // other domain's reset through two plain flops first. The ring's own reset
  // reaches only ring-side logic that it resets as a whole; its one port,
  // ring_out_valid, clears asynchronously.
  logic [1:0] core_in_ring_pipe;
  logic [1:0] ring_in_core_pipe;

  always_ff @(posedge ring_clk) begin
    core_in_ring_pipe <= {core_in_ring_pipe[0], core_in_ring_n};
  end

  always_ff @(posedge core_clk) begin
    ring_in_core_pipe <= {ring_in_core_pipe[0], ring_in_core_n};
  end

  assign state_rst_n = ring_rst_sync_n && core_in_ring_pipe[1];

  // The core copies reset with the core alone (core_rst_sync_n is the top's
  // pipelined core reset). After a ring reset they return to the defaults
  // through the ring's resend, one whole register at a slot strobe; only the
  // load mark clears at once, so that the scheduler waits for the reload.
  assign copies_rst_n = core_rst_sync_n;

  // Entry check
  // The reset synchronizer releases two ring cycles after ring_rst_n, which
  // is when a packet sent in the first cycle after the release reaches the
  // input of node 2. Nodes 0 and 1 therefore run without reset, and a packet
  // is let through here only if the ring was out of reset when its header
  // came in. Their writes wait for this check too.
  assign entry_pass = link_valid[2] && ring_rst_sync_n && !entry_drop;

  always_ff @(posedge ring_clk) begin
    entry_drop <= link_valid[2] && !entry_pass;
  end

  // Node chain
  assign link_valid[0] = ring_in_valid;
  assign link_data[0] = ring_in_data;
  assign link_ack[0] = 1'b0;

  assign node_status[0] = {ring_status[10:3], loaded, ring_status[2:0]};

  for (genvar part = 0; part < 4; part++) begin : g_status
    assign node_status[part + 1] = {4'd0, ring_status[11 + 8 * part +: 8]};
  end

  genvar node;

  for (node = 0; node < 5; node++) begin : g_node
    pimc_ring_node #(
      .NODE (node)
    ) u_node (
      .clk             (ring_clk),
      .rst_n           (ring_rst_sync_n),
      .stream_rst_n    (node < 2 ? 1'b1 : ring_rst_sync_n),
      .resend_n        (state_rst_n),
      .in_valid        (node == 2 ? entry_pass : link_valid[node]),
      .in_data         (link_data[node]),
      .in_ack          (link_ack[node]),
      .write_allow     (node < 2 ? entry_pass : 1'b1),
      .out_valid       (link_valid[node + 1]),
      .out_data        (link_data[node + 1]),
      .out_ack         (link_ack[node + 1]),
      .status          (node_status[node]),
      .pending         (pending[node]),
      .pending_address (pending_address[node]),
      .pending_data    (pending_data[node]),
      .port_busy       (port_busy[node]),
      .sent            (sent[node])
    );
  end

  assign ring_out_valid = link_valid[5];
  assign ring_out_data = {link_data[5][7], link_data[5][6] | link_ack[5], link_data[5][5:0]};

  // Next transfer
  always_comb begin
    first = 3'd0;
    for (int index = 4; index >= 0; index--) begin
      if (pending[index]) begin
        first = 3'(index);
      end
    end
  end

  assign any_pending = |pending;

  assign item_ready = !any_pending || !port_busy[first];

  always_comb begin
    if (any_pending) begin
      item_node = first;
    end else if (load_pending) begin
      item_node = LOADED;
    end else begin
      item_node = NONE;
    end
  end

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      sent[index] = take && any_pending && first == 3'(index);
    end
  end

  // Load mark
  always_ff @(posedge ring_clk) begin
    if (!state_rst_n) begin
      load_pending <= 1'b1;
    end else if (take && !any_pending) begin
      load_pending <= 1'b0;
    end
  end

  // A stale acknowledge of a mark sent before the reset must not count.
  always_ff @(posedge ring_clk) begin
    if (!state_rst_n) begin
      loaded <= 1'b0;
    end else if (done && held_node == LOADED && !load_pending) begin
      loaded <= 1'b1;
    end
  end

  // Crossing
  pimc_ring_cross u_cross (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_sync_n),
    .status_rst_n (state_rst_n),
    .item_ready   (item_ready),
    .item_node    (item_node),
    .item_address (pending_address[first]),
    .item_data    (pending_data[first]),
    .take         (take),
    .done         (done),
    .ring_status  (ring_status),
    .core_clk     (core_clk),
    .core_rst_n   (copies_rst_n),
    .apply        (apply),
    .core_status  ({part_status, core_status[11:4], core_status[2:0]}),
    .core_write   (core_write),
    .held_node    (held_node),
    .held_address (held_address),
    .held_data    (held_data)
  );

  pimc_ring_copies u_copies (
    .clk               (core_clk),
    .rst_n             (copies_rst_n),
    .unload_n          (ring_in_core_pipe[1]),
    .write             (core_write),
    .node              (held_node),
    .address           (held_address),
    .data              (held_data),
    .cfg_loaded        (cfg_loaded),
    .cfg_enable        (cfg_enable),
    .cfg_clear         (cfg_clear),
    .cfg_release_index (cfg_release_index),
    .cfg_release_delay (cfg_release_delay),
    .cfg_nco_increment (cfg_nco_increment),
    .cfg_delay         (cfg_delay),
    .cfg_mask          (cfg_mask),
    .cfg_rls_enable    (cfg_rls_enable),
    .cfg_beta          (cfg_beta),
    .cfg_delta         (cfg_delta),
    .cfg_floor         (cfg_floor)
  );

endmodule
