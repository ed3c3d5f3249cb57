#!/bin/bash
# Build and run the RLS engine unit test: run.sh [taps] [seed] [frames] [restart]
set -e
taps=${1:-8}
seed=${2:-1}
frames=${3:-60}
restart=${4:-40}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_rls}/unit_rls_t${taps}_s${seed}
mkdir -p "$build"
python3 "$here/gen_vectors.py" --taps "$taps" --seed "$seed" --frames "$frames" --restart "$restart" --out "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -GTAPS="$taps" -GFRAMES="$frames" --top-module tb_rls_engine -Mdir "$build/obj" \
  "$here/tb_rls_engine.sv" "$root"/rtl/part/pimc_rls_*.sv "$root"/rtl/part/pimc_givens_unit.sv \
  "$root"/rtl/part/pimc_rsqrt.sv "$root"/rtl/part/pimc_rsqrt_table.sv \
  "$root"/rtl/mem/pimc_factor_ram.sv "$root"/rtl/mem/fakeregfile_64x64.v > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }
cd "$build" && ./obj/Vtb_rls_engine | tee "$build/run.log"
grep -q PASS "$build/run.log"
