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

pimc_part_RTL = $(COMMON_RTL) $(MEM_RTL) $(PART_RTL)

# The partition stays a black box at the top. Its files are parsed so that
# its ports are known, but nothing below it is elaborated.
pimc_top_RTL = $(COMMON_RTL) $(MEM_RTL) $(TOP_RTL)
pimc_top_BLACKBOX_RTL = $(PART_RTL)
pimc_top_BLACKBOX_MODULES = pimc_part
