// Core copies of the ring registers, written one transfer at a time.
module pimc_ring_copies (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         unload_n,
  input  logic         write,
  input  logic [2:0]   node,
  input  logic [4:0]   address,
  input  logic [31:0]  data,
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
  output logic [63:0]  cfg_floor
);

  localparam logic [2:0] LOADED = 3'd5;

  logic [7:0]  delay [64];
  logic [7:0]  mask [8];
  logic [1:0]  rls_enable [4];
  logic [15:0] beta [4];
  logic [15:0] delta [4];
  logic [15:0] floor_value [4];

  // Node 0 and the load mark
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_loaded <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_clear <= 1'b0;
      cfg_release_index <= 8'd2;
      cfg_release_delay <= 8'd16;
      cfg_nco_increment <= 32'd0;
    end else begin
      if (!unload_n) begin
        cfg_loaded <= 1'b0;
      end else if (write && node == LOADED) begin
        cfg_loaded <= 1'b1;
      end
      if (write && node == 3'd0) begin
        case (address)
          5'h01: begin
            cfg_enable <= data[0];
            cfg_clear <= data[1];
          end
          5'h02:   cfg_release_index <= data[7:0];
          5'h03:   cfg_release_delay <= data[7:0];
          5'h04:   cfg_nco_increment <= data;
          default: ;
        endcase
      end
    end
  end

  // Partition nodes 1 to 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 64; index++) begin
        delay[index] <= 8'd2;
      end
      for (int branch = 0; branch < 8; branch++) begin
        mask[branch] <= 8'hff;
      end
      for (int part = 0; part < 4; part++) begin
        rls_enable[part] <= 2'd0;
        beta[part] <= 16'd65207;
        delta[part] <= 16'd64;
        floor_value[part] <= 16'd4;
      end
    end else if (write) begin
      for (int part = 0; part < 4; part++) begin
        if (node == 3'(part + 1)) begin
          for (int index = 0; index < 16; index++) begin
            if (address == 5'(index)) begin
              delay[16 * part + index] <= data[7:0];
            end
          end
          if (address == 5'h10) begin
            mask[2 * part] <= data[7:0];
          end
          if (address == 5'h11) begin
            mask[2 * part + 1] <= data[7:0];
          end
          if (address == 5'h12) begin
            rls_enable[part] <= data[1:0];
          end
          if (address == 5'h13) begin
            beta[part] <= data[15:0];
          end
          if (address == 5'h14) begin
            delta[part] <= data[15:0];
          end
          if (address == 5'h15) begin
            floor_value[part] <= data[15:0];
          end
        end
      end
    end
  end

  // Flat buses
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      cfg_delay[8 * index +: 8] = delay[index];
    end
    for (int branch = 0; branch < 8; branch++) begin
      cfg_mask[8 * branch +: 8] = mask[branch];
    end
    for (int part = 0; part < 4; part++) begin
      cfg_rls_enable[2 * part +: 2] = rls_enable[part];
      cfg_beta[16 * part +: 16] = beta[part];
      cfg_delta[16 * part +: 16] = delta[part];
      cfg_floor[16 * part +: 16] = floor_value[part];
    end
  end

endmodule
