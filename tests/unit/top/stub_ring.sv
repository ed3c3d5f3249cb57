// Stand-in for the register ring: copies follow the bench settings, changing only after apply.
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

  always_ff @(posedge core_clk) begin
    cfg_loaded <= tb_top_config::loaded;
    cfg_enable <= tb_top_config::enable;
    cfg_clear <= tb_top_config::clear;
    if (apply) begin
      cfg_release_index <= tb_top_config::release_index;
      cfg_release_delay <= tb_top_config::release_delay;
      cfg_nco_increment <= tb_top_config::nco_increment;
      cfg_delay <= tb_top_config::delay;
      cfg_mask <= tb_top_config::mask;
    end
  end

  assign ring_out_data = ring_in_data;
  assign ring_out_valid = ring_in_valid;
  assign cfg_rls_enable = '0;
  assign cfg_beta = '0;
  assign cfg_delta = '0;
  assign cfg_floor = '0;

endmodule
