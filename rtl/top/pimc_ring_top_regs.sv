// Ring-side registers of node 0, with a send mark per writable register.
module pimc_ring_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        resend_n,
  input  logic [7:0]  check_address,
  output logic        readable,
  output logic        writable,
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [4:0]  read_address,
  output logic [31:0] read_data,
  input  logic [11:0] status,
  output logic        pending,
  output logic [4:0]  pending_address,
  input  logic        sent
);

  localparam logic [31:0] ID = 32'h50494D43;

  logic [1:0]  control;
  logic [7:0]  release_index;
  logic [7:0]  release_delay;
  logic [31:0] nco_increment;
  logic [3:0]  dirty;
  logic [1:0]  first;

  // Address map
  assign readable = check_address <= 8'h05;
  assign writable = check_address >= 8'h01 && check_address <= 8'h04;

  always_comb begin
    case (read_address)
      5'h00:   read_data = ID;
      5'h01:   read_data = {30'd0, control};
      5'h02:   read_data = {24'd0, release_index};
      5'h03:   read_data = {24'd0, release_delay};
      5'h04:   read_data = nco_increment;
      5'h05:   read_data = {20'd0, status};
      default: read_data = '0;
    endcase
  end

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 2'd0;
      release_index <= 8'd2;
      release_delay <= 8'd16;
      nco_increment <= 32'd0;
    end else if (write) begin
      case (write_address)
        5'h01:   control <= write_data[1:0];
        5'h02:   release_index <= write_data[7:0];
        5'h03:   release_delay <= write_data[7:0];
        5'h04:   nco_increment <= write_data;
        default: ;
      endcase
    end
  end

  // Send marks, lowest address first
  always_comb begin
    first = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (dirty[index]) begin
        first = 2'(index);
      end
    end
  end

  assign pending = |dirty;
  assign pending_address = 5'(first) + 5'd1;

  always_ff @(posedge clk) begin
    if (!resend_n) begin
      dirty <= '1;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (write && write_address == 5'(index + 1)) begin
          dirty[index] <= 1'b1;
        end else if (sent && first == 2'(index)) begin
          dirty[index] <= 1'b0;
        end
      end
    end
  end

endmodule
