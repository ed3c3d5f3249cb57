// One node of the register ring. Every byte passes through the node's stage
// register, so the node adds one ring cycle. When the header of a packet for
// this node sits in the stage and its address is at the input, the node
// decides whether it serves the packet and tells the next stage to set the
// acknowledge bit of the header. It then replaces the data bytes of a read,
// or writes the register as the last byte of a write arrives.
module pimc_ring_node #(
  parameter int NODE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stream_rst_n,
  input  logic        resend_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  input  logic        in_ack,
  input  logic        write_allow,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        out_ack,
  input  logic [11:0] status,
  output logic        pending,
  output logic [4:0]  pending_address,
  output logic [31:0] pending_data,
  output logic        port_busy,
  input  logic        sent
);

  localparam int DATA_WIDTH = (NODE == 0) ? 32 : 16;

  logic [2:0]            count;
  logic                  serving;
  logic                  writing;
  logic [4:0]            address;
  logic                  at_address;
  logic                  hit;
  logic                  replace;
  logic                  readable;
  logic                  writable;
  logic                  write;
  logic [DATA_WIDTH-1:0] write_data;
  logic [4:0]            read_address;
  logic [DATA_WIDTH-1:0] read_data;
  logic [31:0]           read_word;
  logic [7:0]            read_byte;

  // Packet position
  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      count <= 3'd0;
    end else if (!in_valid) begin
      count <= 3'd0;
    end else if (count != 3'd6) begin
      count <= count + 3'd1;
    end
  end

  // Decision on the header in the stage
  assign at_address = in_valid && count == 3'd1;
  assign hit = at_address
            && out_data[2:0] == 3'(NODE)
            && !out_data[6]
            && (out_data[7] ? writable : readable);
  assign out_ack = hit;

  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      serving <= 1'b0;
    end else if (at_address) begin
      serving <= hit;
    end else if (!in_valid) begin
      serving <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (at_address) begin
      writing <= out_data[7];
      address <= in_data[4:0];
    end
  end

  // Read data, most significant byte first
  assign port_busy = serving && !writing;
  assign read_address = port_busy ? address : pending_address;
  assign read_word = 32'(read_data);

  always_comb begin
    case (count)
      3'd2:    read_byte = read_word[31:24];
      3'd3:    read_byte = read_word[23:16];
      3'd4:    read_byte = read_word[15:8];
      default: read_byte = read_word[7:0];
    endcase
  end

  assign replace = port_busy && in_valid && count <= 3'd5;
  assign pending_data = read_word;

  // Stage
  // The valid clears asynchronously with the stream reset, so that the last
  // node's valid, the ring_out_valid port, is low from the assertion on and
  // never takes a half-applied reset.
  always_ff @(posedge clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (replace) begin
      out_data <= read_byte;
    end else begin
      out_data <= {in_data[7], in_data[6] | in_ack, in_data[5:0]};
    end
  end

  // Write as the last byte arrives
  // The stage still holds the byte before it, so only node 0 keeps two more.
  assign write = serving && writing && in_valid && count == 3'd5 && write_allow;

  if (NODE == 0) begin : g_top
    logic [15:0] history;

    always_ff @(posedge clk) begin
      history <= {history[7:0], out_data};
    end

    assign write_data = {history, out_data, in_data};

    pimc_ring_top_regs u_regs (
      .clk             (clk),
      .rst_n           (rst_n),
      .resend_n        (resend_n),
      .check_address   (in_data),
      .readable        (readable),
      .writable        (writable),
      .write           (write),
      .write_address   (address),
      .write_data      (write_data),
      .read_address    (read_address),
      .read_data       (read_data),
      .status          (status),
      .pending         (pending),
      .pending_address (pending_address),
      .sent            (sent)
    );
  end else begin : g_part
    assign write_data = {out_data, in_data};

    pimc_ring_part_regs u_regs (
      .clk             (clk),
      .rst_n           (rst_n),
      .resend_n        (resend_n),
      .check_address   (in_data),
      .readable        (readable),
      .writable        (writable),
      .write           (write),
      .write_address   (address),
      .write_data      (write_data),
      .read_address    (read_address),
      .read_data       (read_data),
      .status          (status[7:0]),
      .pending         (pending),
      .pending_address (pending_address),
      .sent            (sent)
    );
  end

endmodule
