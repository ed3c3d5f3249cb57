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

PART_RTL = \
  rtl/part/pimc_lane_rx.sv \
  rtl/part/pimc_buffer_write.sv \
  rtl/part/pimc_buffer_read.sv \
  rtl/part/pimc_elastic_buffer.sv \
  rtl/part/pimc_tap_filter.sv \
  rtl/part/pimc_rls_compress.sv \
  rtl/part/pimc_rls_product_sum.sv \
  rtl/part/pimc_rls_multiply.sv \
  rtl/part/pimc_rls_scale.sv \
  rtl/part/pimc_rsqrt_table.sv \
  rtl/part/pimc_rsqrt.sv \
  rtl/part/pimc_givens_unit.sv \
  rtl/part/pimc_rls_engine.sv \
  rtl/part/pimc_part.sv

TOP_RTL = \
  rtl/top/pimc_tx_input.sv \
  rtl/top/pimc_nco_table.sv \
  rtl/top/pimc_nco.sv \
  rtl/top/pimc_basis_gen.sv \
  rtl/top/pimc_delay_lines.sv \
  rtl/top/pimc_crossbar.sv \
  rtl/top/pimc_scheduler.sv \
  rtl/top/pimc_output_align.sv \
  rtl/top/pimc_ring_top_regs.sv \
  rtl/top/pimc_ring_part_regs.sv \
  rtl/top/pimc_ring_node.sv \
  rtl/top/pimc_ring_copies.sv \
  rtl/top/pimc_ring_cross.sv \
  rtl/top/pimc_ring.sv \
  rtl/top/pimc_top.sv

pimc_part_RTL = $(COMMON_RTL) $(MEM_RTL) $(PART_RTL)

# The partition stays a black box at the top. Its files are parsed so that
# its ports are known, but nothing below it is elaborated.
pimc_top_RTL = $(COMMON_RTL) $(MEM_RTL) $(TOP_RTL)
pimc_top_BLACKBOX_RTL = $(PART_RTL)
pimc_top_BLACKBOX_MODULES = pimc_part
