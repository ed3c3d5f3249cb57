// Ring-side registers of one partition node, with a send mark per writable register.
module pimc_ring_part_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        resend_n,
  input  logic [7:0]  check_address,
  output logic        readable,
  output logic        writable,
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [4:0]  read_address,
  output logic [15:0] read_data,
  input  logic [7:0]  status,
  output logic        pending,
  output logic [4:0]  pending_address,
  input  logic        sent
);

  logic [7:0]  delay [16];
  logic [7:0]  mask [2];
  logic [1:0]  rls_control;
  logic [15:0] beta;
  logic [15:0] delta;
  logic [15:0] floor_value;
  logic [21:0] dirty;
  logic [4:0]  first;

  // Address map
  assign readable = check_address <= 8'h16;
  assign writable = check_address <= 8'h15;

  always_comb begin
    read_data = '0;
    if (read_address <= 5'h0f) begin
      read_data = {8'd0, delay[read_address[3:0]]};
    end else begin
      case (read_address)
        5'h10:   read_data = {8'd0, mask[0]};
        5'h11:   read_data = {8'd0, mask[1]};
        5'h12:   read_data = {14'd0, rls_control};
        5'h13:   read_data = beta;
        5'h14:   read_data = delta;
        5'h15:   read_data = floor_value;
        5'h16:   read_data = {8'd0, status};
        default: read_data = '0;
      endcase
    end
  end

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int term = 0; term < 16; term++) begin
        delay[term] <= 8'd2;
      end
      mask[0] <= 8'hff;
      mask[1] <= 8'hff;
      rls_control <= 2'd0;
      beta <= 16'd65207;
      delta <= 16'd64;
      floor_value <= 16'd4;
    end else if (write) begin
      if (write_address <= 5'h0f) begin
        delay[write_address[3:0]] <= write_data[7:0];
      end
      case (write_address)
        5'h10:   mask[0] <= write_data[7:0];
        5'h11:   mask[1] <= write_data[7:0];
        5'h12:   rls_control <= write_data[1:0];
        5'h13:   beta <= write_data;
        5'h14:   delta <= write_data;
        5'h15:   floor_value <= write_data;
        default: ;
      endcase
    end
  end

  // Send marks, lowest address first
  always_comb begin
    first = 5'd0;
    for (int index = 21; index >= 0; index--) begin
      if (dirty[index]) begin
        first = 5'(index);
      end
    end
  end

  assign pending = |dirty;
  assign pending_address = first;

  always_ff @(posedge clk) begin
    if (!resend_n) begin
      dirty <= '1;
    end else begin
      for (int index = 0; index < 22; index++) begin
        if (write && write_address == 5'(index)) begin
          dirty[index] <= 1'b1;
        end else if (sent && first == 5'(index)) begin
          dirty[index] <= 1'b0;
        end
      end
    end
  end

endmodule
