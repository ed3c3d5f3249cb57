// Register ring bench: packets against a register model, core copies against
// the written values, resets of either side, on asynchronous clocks.
`timescale 1ps/1ps

module tb_pimc_ring;

  localparam int RING_HALF = 5000;
  localparam int LATENCY = 5;
  localparam logic [2:0] LOADED = 3'd5;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic apply = 1'b1;
  logic [11:0] core_status = 12'h5a5;
  logic [31:0] part_status = 32'h8421_c3a5;

  logic cfg_loaded;
  logic cfg_enable;
  logic cfg_clear;
  logic [7:0] cfg_release_index;
  logic [7:0] cfg_release_delay;
  logic [31:0] cfg_nco_increment;
  logic [511:0] cfg_delay;
  logic [63:0] cfg_mask;
  logic [7:0] cfg_rls_enable;
  logic [63:0] cfg_beta;
  logic [63:0] cfg_delta;
  logic [63:0] cfg_floor;

  // Clocks: core at 941 ps, ring at 10 ns, no common edge pattern
  always #(RING_HALF) ring_clk = !ring_clk;

  initial begin
    #(1234);
    forever begin
      #470 core_clk = 1'b1;
      #471 core_clk = 1'b0;
    end
  end

  // Core reset as the top delivers it: synchronized, then two stages
  logic core_rst_sync_raw;
  logic [1:0] core_reset_pipe = '0;

  pimc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_raw)
  );

  always @(posedge core_clk) core_reset_pipe <= {core_reset_pipe[0], core_rst_sync_raw};

  pimc_ring dut (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_rst_sync_n   (core_reset_pipe[1]),
    .test_mode         (test_mode),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .apply             (apply),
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
    .cfg_floor         (cfg_floor),
    .core_status       (core_status),
    .part_status       (part_status)
  );

  int errors = 0;
  int checks = 0;
  int ring_cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, text);
  endtask

  always @(negedge ring_clk) ring_cycle++;

  // Register model
  function automatic bit is_readable(input int node, input int address);
    if (node == 0) return address <= 5;
    if (node <= 4) return address <= 'h16;
    return 1'b0;
  endfunction

  function automatic bit is_writable(input int node, input int address);
    if (node == 0) return address >= 1 && address <= 4;
    if (node <= 4) return address <= 'h15;
    return 1'b0;
  endfunction

  function automatic logic [31:0] width_mask(input int node, input int address);
    if (node == 0) begin
      case (address)
        1: return 32'h3;
        2, 3: return 32'hff;
        default: return 32'hffffffff;
      endcase
    end
    if (address <= 'h11) return 32'hff;
    if (address == 'h12) return 32'h3;
    return 32'hffff;
  endfunction

  function automatic logic [31:0] default_value(input int node, input int address);
    if (node == 0) begin
      case (address)
        2: return 32'd2;
        3: return 32'd16;
        default: return 32'd0;
      endcase
    end
    if (address <= 'h0f) return 32'd2;
    if (address <= 'h11) return 32'hff;
    case (address)
      'h13: return 32'd65207;
      'h14: return 32'd64;
      'h15: return 32'd4;
      default: return 32'd0;
    endcase
  endfunction

  logic [31:0] model [5][32];
  localparam int HISTORY = 1024;

  logic [31:0] history [5][32][HISTORY];
  int history_size [5][32];
  int history_position [5][32];
  bit expect_loaded = 1'b0;

  function automatic void model_reset();
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address < 32; address++) begin
        model[node][address] = default_value(node, address);
        history[node][address][0] = default_value(node, address);
        history_size[node][address] = 1;
        history_position[node][address] = 0;
      end
    end
  endfunction

  function automatic void model_write(input int node, input int address, input logic [31:0] data);
    logic [31:0] value;
    value = data & width_mask(node, address);
    model[node][address] = value;
    if (history_size[node][address] < HISTORY) begin
      history[node][address][history_size[node][address]] = value;
      history_size[node][address]++;
    end
  endfunction

  bit status_in_reset = 1'b0;

  function automatic logic [31:0] status_value(input int node);
    if (status_in_reset) return 32'd0;
    if (node == 0) return {20'd0, core_status[11:4], expect_loaded, core_status[2:0]};
    return {24'd0, part_status[8 * (node - 1) +: 8]};
  endfunction

  function automatic logic [31:0] model_read(input int node, input int address);
    if (node == 0 && address == 0) return 32'h50494D43;
    if ((node == 0 && address == 5) || (node > 0 && address == 'h16)) return status_value(node);
    return model[node][address];
  endfunction

  // Core copies by node and address
  function automatic logic [31:0] core_value(input int node, input int address);
    if (node == 0) begin
      case (address)
        1: return {30'd0, cfg_clear, cfg_enable};
        2: return {24'd0, cfg_release_index};
        3: return {24'd0, cfg_release_delay};
        default: return cfg_nco_increment;
      endcase
    end
    if (address <= 'h0f) return {24'd0, cfg_delay[128 * (node - 1) + 8 * address +: 8]};
    if (address <= 'h11) return {24'd0, cfg_mask[16 * (node - 1) + 8 * (address - 'h10) +: 8]};
    case (address)
      'h12: return {30'd0, cfg_rls_enable[2 * (node - 1) +: 2]};
      'h13: return {16'd0, cfg_beta[16 * (node - 1) +: 16]};
      'h14: return {16'd0, cfg_delta[16 * (node - 1) +: 16]};
      default: return {16'd0, cfg_floor[16 * (node - 1) +: 16]};
    endcase
  endfunction

  function automatic int first_address(input int node);
    return node == 0 ? 1 : 0;
  endfunction

  function automatic int last_address(input int node);
    return node == 0 ? 4 : 'h15;
  endfunction

  // Apply: slot strobes from the fractional counter, or held high
  bit apply_slots = 1'b0;
  int slot_phase = 0;

  always @(posedge core_clk) begin
    slot_phase = slot_phase + 6144;
    if (slot_phase >= 53125) slot_phase = slot_phase - 53125;
    apply <= apply_slots ? slot_phase < 6144 : 1'b1;
  end

  // Core copies change only after apply, only to written values, in order
  logic [31:0] core_last [5][32];
  bit apply_last = 1'b0;
  bit copies_reset_last = 1'b1;
  int core_changes = 0;

  always @(posedge core_clk) begin
    for (int node = 0; node < 5; node++) begin
      for (int address = first_address(node); address <= last_address(node); address++) begin
        logic [31:0] value;
        value = core_value(node, address);
        if (value !== core_last[node][address] && !copies_reset_last) begin
          int found;
          core_changes++;
          if (!apply_last) fail($sformatf("copy %0d/%02h changed without apply", node, address));
          found = -1;
          for (int index = history_position[node][address]; index < history_size[node][address]; index++) begin
            if (history[node][address][index] === value && found < 0) found = index;
          end
          if (found < 0) begin
            fail($sformatf("copy %0d/%02h took %08h, not written or out of order", node, address, value));
          end else begin
            history_position[node][address] = found;
          end
        end
        core_last[node][address] = value;
      end
    end
    apply_last = apply;
    copies_reset_last = !dut.copies_rst_n;
  end

  // Ring output stays quiet in reset
  bit ring_reset_last = 1'b1;

  always @(posedge ring_clk) begin
    if (ring_reset_last && !ring_rst_n && ring_out_valid) fail("ring_out_valid high in reset");
    ring_reset_last = !ring_rst_n;
  end

  // Packet scoreboard
  logic [0:5][7:0] expected_bytes [$];
  logic [31:0] expected_care [$];
  int expected_cycle [$];
  logic [7:0] received [6];
  int received_count = 0;
  int packets_checked = 0;
  int received_cycle = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      if (received_count == 0) received_cycle = ring_cycle;
      if (received_count < 6) received[received_count] = ring_out_data;
      received_count++;
    end else if (received_count != 0) begin
      if (expected_cycle.size() == 0) begin
        fail("packet out with none expected");
      end else begin
        logic [0:5][7:0] want;
        logic [31:0] want_care;
        int want_cycle;
        want = expected_bytes.pop_front();
        want_care = expected_care.pop_front();
        want_cycle = expected_cycle.pop_front();
        if (received_count != 6) fail($sformatf("packet of %0d bytes", received_count));
        if (received_cycle - want_cycle != LATENCY) begin
          fail($sformatf("latency %0d cycles", received_cycle - want_cycle));
        end
        for (int index = 0; index < 6; index++) begin
          logic [7:0] care;
          care = index < 2 ? 8'hff : want_care[8 * (5 - index) +: 8];
          if ((received[index] & care) !== (want[index] & care)) begin
            fail($sformatf("byte %0d is %02h, expected %02h", index, received[index], want[index]));
          end
        end
        packets_checked++;
      end
      received_count = 0;
    end
  end

  // Drive one packet; the caller is just after a ring edge.
  task automatic send(input bit write, input int node, input int address, input logic [31:0] data,
                      input bit ack_in = 1'b0, input int gap = 1, input bit dropped = 1'b0,
                      input logic [31:0] care = 32'hffffffff);
    logic [0:5][7:0] want;
    logic [7:0] header;
    logic [7:0] bytes [6];
    bit served;
    logic [31:0] answer;

    header = {write, ack_in, 3'b000, 3'(node)};
    bytes = '{header, 8'(address), data[31:24], data[23:16], data[15:8], data[7:0]};
    served = !ack_in && (write ? is_writable(node, address) : is_readable(node, address));
    answer = data;
    if (served && !write) answer = model_read(node, address);
    want = {served ? header | 8'h40 : header, 8'(address), answer};
    if (served && write && !dropped) model_write(node, address, data);

    for (int index = 0; index < 6; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
      ring_step();
      if (index == 0 && !dropped) begin
        expected_bytes.push_back(want);
        expected_care.push_back(care);
        expected_cycle.push_back(ring_cycle);
      end
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_step(gap);
    checks++;
  endtask

  // The bench drives 1 ns after a ring edge, clear of the edge itself.
  task automatic ring_step(input int count = 1);
    repeat (count) begin
      @(posedge ring_clk);
      #(1000);
    end
  endtask

  task automatic drain();
    ring_step(LATENCY + 4);
    if (expected_cycle.size() != 0) fail($sformatf("%0d packets missing", expected_cycle.size()));
    expected_bytes.delete();
    expected_care.delete();
    expected_cycle.delete();
  endtask

  // Wait until every mark has crossed, then compare all copies.
  task automatic settle(input string label);
    int waited;
    waited = 0;
    while ((dut.any_pending || dut.load_pending || !cfg_loaded) && waited < 5000) begin
      ring_step();
      waited++;
    end
    ring_step(30);
    if (!cfg_loaded) fail({label, ": cfg_loaded low"});
    expect_loaded = 1'b1;
    compare_copies(label);
  endtask

  task automatic compare_copies(input string label);
    for (int node = 0; node < 5; node++) begin
      for (int address = first_address(node); address <= last_address(node); address++) begin
        if (core_value(node, address) !== model[node][address]) begin
          fail($sformatf("%s: copy %0d/%02h is %08h, ring %08h", label, node, address,
                         core_value(node, address), model[node][address]));
        end
      end
    end
    checks++;
  endtask

  task automatic compare_defaults(input string label);
    for (int node = 0; node < 5; node++) begin
      for (int address = first_address(node); address <= last_address(node); address++) begin
        if (core_value(node, address) !== default_value(node, address)) begin
          fail($sformatf("%s: copy %0d/%02h is %08h, not the default", label, node, address,
                         core_value(node, address)));
        end
      end
    end
    checks++;
  endtask

  function automatic logic [31:0] random_value();
    return $urandom();
  endfunction

  task automatic read_all();
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address <= (node == 0 ? 5 : 'h16); address++) begin
        send(1'b0, node, address, random_value());
      end
    end
    drain();
  endtask

  task automatic write_all();
    for (int node = 0; node < 5; node++) begin
      for (int address = first_address(node); address <= last_address(node); address++) begin
        send(1'b1, node, address, random_value(), 1'b0, 1 + $urandom_range(0, 2));
      end
    end
    drain();
  endtask

  // Copies when cfg_loaded rises after a reset must already be complete.
  bit check_at_load = 1'b0;

  always @(posedge cfg_loaded) begin
    if (check_at_load) begin
      #1;
      compare_copies("at cfg_loaded");
    end
  end

  // Header sampled in ring reset, the rest after the release.
  task automatic packet_across_release(input int node, input int early);
    logic [7:0] bytes [6];
    bytes = '{8'h80 | 8'(node), 8'h04, 8'h12, 8'h34, 8'h56, 8'h78};
    ring_step();
    ring_rst_n = 1'b0;
    expect_loaded = 1'b0;
    model_reset();
    ring_step(3);
    for (int index = 0; index < 6; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[index];
      ring_step();
      if (index == early) begin
        #(2000);
        ring_rst_n = 1'b1;
      end
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_step(2);
    send(1'b0, node, 4, 32'h0);
    drain();
  endtask

  bit request_last = 1'b0;

  always @(posedge ring_clk) request_last <= dut.u_cross.request;

  // A reset pulse shorter than a ring cycle, just after a register request rises
  task automatic short_reset(input bit ring, input logic [2:0] node);
    bit seen;
    seen = 1'b0;
    while (!seen) begin
      ring_step();
      seen = dut.u_cross.request && dut.held_node == node && !request_last;
    end
    #(1500);
    if (ring) ring_rst_n = 1'b0;
    else core_rst_n = 1'b0;
    expect_loaded = 1'b0;
    if (ring) model_reset();
    #(400);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    checks++;
  endtask

  task automatic ring_reset(input int length);
    ring_step();
    #(2000);
    ring_rst_n = 1'b0;
    #(length);
    repeat (3) @(posedge core_clk);
    if (cfg_loaded) fail("cfg_loaded high while the ring is in reset");
    compare_defaults("ring in reset");
    expect_loaded = 1'b0;
    model_reset();
    ring_step();
    #(3000);
    ring_rst_n = 1'b1;
    ring_step();
  endtask

  task automatic core_reset(input int length);
    #(length / 3);
    core_rst_n = 1'b0;
    #(length);
    repeat (4) @(posedge core_clk);
    if (cfg_loaded) fail("cfg_loaded high in core reset");
    compare_defaults("core in reset");
    expect_loaded = 1'b0;
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address < 32; address++) begin
        history_position[node][address] = history_size[node][address] - 1;
      end
    end
    #(1500);
    core_rst_n = 1'b1;
  endtask

  initial begin
    model_reset();
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address < 32; address++) begin
        core_last[node][address] = '0;
      end
    end

    // Power-up: both sides out of reset, defaults sent and loaded
    #(25000);
    core_rst_n = 1'b1;
    #(17000);
    ring_step();
    #(2000);
    ring_rst_n = 1'b1;
    ring_step();
    check_at_load = 1'b1;
    settle("power-up");
    compare_defaults("power-up");

    // Reads and writes of every register, slot-timed apply
    apply_slots = 1'b1;
    read_all();
    write_all();
    read_all();
    settle("after writes");

    // Unknown nodes and addresses, read-only writes, acknowledge already set
    for (int node = 5; node < 8; node++) begin
      send(1'b0, node, 0, random_value());
      send(1'b1, node, 1, random_value());
    end
    for (int address = 6; address < 256; address += 37) send(1'b0, 0, address, random_value());
    for (int address = 'h17; address < 256; address += 29) send(1'b1, 3, address, random_value());
    send(1'b1, 0, 0, random_value());
    send(1'b1, 0, 5, random_value());
    for (int node = 1; node < 5; node++) send(1'b1, node, 'h16, random_value());
    send(1'b1, 2, 3, random_value(), 1'b1);
    send(1'b0, 0, 4, random_value(), 1'b1);
    read_all();
    settle("after refused packets");

    // Back-to-back packets, one idle cycle, writes and reads mixed
    for (int index = 0; index < 300; index++) begin
      int node;
      int address;
      node = $urandom_range(0, 4);
      address = $urandom_range(0, node == 0 ? 6 : 'h17);
      send($urandom_range(0, 1), node, address, random_value());
    end
    drain();
    settle("back-to-back");

    // Two writes in a row to one register, then a read behind them
    send(1'b1, 0, 4, 32'h1111_2222);
    send(1'b1, 0, 4, 32'h3333_4444);
    send(1'b0, 0, 4, 32'h0);
    send(1'b1, 4, 'h13, 32'h0000_1234);
    send(1'b1, 4, 'h13, 32'h0000_5678);
    send(1'b0, 4, 'h13, 32'h0);
    drain();
    settle("two writes");

    // Status returns continuously
    core_status = 12'h3c6;
    part_status = 32'h1234_5678;
    ring_step(40);
    for (int node = 0; node < 5; node++) send(1'b0, node, node == 0 ? 5 : 'h16, 32'h0);
    drain();

    // Ring reset alone after one write, then after two, with transfers in flight
    apply_slots = 1'b0;
    write_all();
    settle("before ring reset");
    send(1'b1, 1, 7, 32'h0000_00a7);
    drain();
    ring_reset(3000);
    settle("ring reset after one write");
    compare_defaults("ring reset after one write");
    read_all();
    write_all();
    send(1'b1, 1, 7, 32'h0000_00a7);
    send(1'b1, 1, 7, 32'h0000_0017);
    drain();
    ring_reset(45000);
    settle("ring reset after two writes");
    compare_defaults("ring reset after two writes");
    read_all();

    // Packets across the release of a ring reset are ignored.
    write_all();
    settle("before first-cycle packet");
    for (int node = 0; node < 3; node++) begin
      for (int early = 0; early < 2; early++) begin
        packet_across_release(node, early);
      end
    end

    // A packet in the first ring cycle after the release is taken, write and read.
    #(1000);
    ring_rst_n = 1'b0;
    model_reset();
    ring_step();
    #(3000);
    ring_rst_n = 1'b1;
    send(1'b1, 2, 5, 32'h0000_00c5);
    send(1'b0, 2, 5, 32'h0);
    send(1'b0, 0, 5, 32'h0, 1'b0, 1, 1'b0, 32'h0000_0008);
    drain();
    ring_step();
    #(1000);
    ring_rst_n = 1'b0;
    model_reset();
    ring_step();
    #(3000);
    ring_rst_n = 1'b1;
    send(1'b0, 1, 'h13, 32'h0);
    send(1'b1, 0, 4, 32'hcafe_f00d);
    drain();
    settle("first-cycle packets");
    read_all();

    // Short ring reset while a register crosses during a reload
    apply_slots = 1'b1;
    for (int round = 0; round < 4; round++) begin
      write_all();
      settle("before short ring reset");
      core_reset(4000);
      short_reset(1'b1, 3'(round + 1));
      settle("short ring reset");
      compare_defaults("short ring reset");
    end

    // Short core reset while the load mark crosses
    for (int round = 0; round < 3; round++) begin
      write_all();
      settle("before short core reset");
      core_reset(4000);
      short_reset(1'b0, LOADED);
      for (int node = 0; node < 5; node++) begin
        for (int address = 0; address < 32; address++) begin
          history_position[node][address] = history_size[node][address] - 1;
        end
      end
      ring_step(2);
      send(1'b0, 0, 5, 32'h0, 1'b0, 1, 1'b0, 32'h0000_0008);
      drain();
      settle("short core reset");
    end

    // Core reset alone: copies to defaults, then reloaded before cfg_loaded
    apply_slots = 1'b1;
    write_all();
    settle("before core reset");
    core_reset(4000);
    settle("core reset");
    read_all();
    send(1'b1, 3, 'h10, 32'h0000_005a);
    send(1'b1, 0, 1, 32'h0000_0001);
    core_reset(20000);
    send(1'b1, 3, 'h11, 32'h0000_00a5);
    drain();
    settle("core reset with writes in flight");
    read_all();

    // Status reads zero while the core is held in reset, whatever the handshake phase
    for (int round = 0; round < 6; round++) begin
      if (round < 3) begin
        while (!(request_last && !dut.u_cross.request)) ring_step();
      end else begin
        #(1700 * round);
      end
      core_rst_n = 1'b0;
      expect_loaded = 1'b0;
      status_in_reset = 1'b1;
      for (int node = 0; node < 5; node++) begin
        for (int address = 0; address < 32; address++) begin
          history_position[node][address] = history_size[node][address] - 1;
        end
      end
      ring_step(10);
      for (int node = 0; node < 5; node++) send(1'b0, node, node == 0 ? 5 : 'h16, 32'h0);
      drain();
      status_in_reset = 1'b0;
      core_rst_n = 1'b1;
      settle("status in core reset");
    end

    // Both resets at once
    write_all();
    settle("before both resets");
    ring_step();
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(30000);
    expect_loaded = 1'b0;
    model_reset();
    compare_defaults("both in reset");
    core_rst_n = 1'b1;
    #(7000);
    ring_rst_n = 1'b1;
    ring_step();
    settle("both resets");
    read_all();

    if (core_changes == 0) fail("no copy changes seen");
    $display("ring bench: %0d packets, %0d copy changes", packets_checked, core_changes);
    $display("%0d passed, %0d failed", errors == 0 ? checks : 0, errors == 0 ? 0 : 1);
    if (errors == 0) $display("PASS tb_pimc_ring");
    else $display("FAIL tb_pimc_ring: %0d errors", errors);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("FAIL tb_pimc_ring: timeout");
    $finish;
  end

endmodule
