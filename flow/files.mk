# RTL file lists for synthesis and the signoff design files

COMMON_RTL = \
  rtl/common/pimc_sync.sv \
  rtl/common/pimc_reset_sync.sv \
  rtl/common/pimc_clock_gate.sv

# Wrappers only: the register files themselves come in as Liberty black boxes.
MEM_RTL = \
  rtl/mem/pimc_delay_ram.sv \
  rtl/mem/pimc_factor_ram.sv

MEM_MODELS = \
  rtl/mem/fakeregfile_64x64.v \
  rtl/mem/fakeregfile_128x64.v

# Every unit file in a level's folder belongs to it; generated tables are
# committed next to their generators.
PART_RTL = $(sort $(wildcard rtl/part/*.sv))
TOP_RTL = $(sort $(wildcard rtl/top/*.sv))

# Units keep their own module in the netlist. Everything else is flattened
# into the unit that instantiates it.
pimc_part_UNITS = pimc_lane_rx pimc_elastic_buffer pimc_buffer_write pimc_buffer_read \
  pimc_tap_filter pimc_rls_engine pimc_givens_unit pimc_rsqrt pimc_rls_scale
pimc_top_UNITS = pimc_tx_input pimc_basis_gen pimc_nco pimc_delay_lines pimc_crossbar \
  pimc_scheduler pimc_output_align pimc_ring pimc_ring_node pimc_ring_cross

pimc_part_RTL = $(COMMON_RTL) $(MEM_RTL) $(PART_RTL)

# The partition stays a black box at the top. Its files are parsed so that
# its ports are known, but nothing below it is elaborated.
pimc_top_RTL = $(COMMON_RTL) $(MEM_RTL) $(TOP_RTL)
pimc_top_BLACKBOX_RTL = $(PART_RTL)
pimc_top_BLACKBOX_MODULES = pimc_part
