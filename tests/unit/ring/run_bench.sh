#!/bin/sh
# Register ring bench: build with Verilator and run.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-/var/cache/penang-pimc/h4/ring_bench}
mkdir -p "$work"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$work/obj" --top-module tb_pimc_ring \
  "$root/rtl/common/pimc_sync.sv" \
  "$root/rtl/common/pimc_reset_sync.sv" \
  "$root/rtl/top/pimc_ring_top_regs.sv" \
  "$root/rtl/top/pimc_ring_part_regs.sv" \
  "$root/rtl/top/pimc_ring_node.sv" \
  "$root/rtl/top/pimc_ring_cross.sv" \
  "$root/rtl/top/pimc_ring_copies.sv" \
  "$root/rtl/top/pimc_ring.sv" \
  "$root/tests/unit/ring/tb_pimc_ring.sv" > "$work/build.log"
"$work/obj/Vtb_pimc_ring" | tee "$work/run.log"
grep -q "^PASS tb_pimc_ring" "$work/run.log"
