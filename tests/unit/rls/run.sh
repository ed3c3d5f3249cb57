#!/bin/bash
# Build and run the RLS engine unit test: run.sh [--netlist] [taps] [seed] [frames] [restart]
# With --netlist the engine is first read and flattened by Yosys, and the bench
# runs on that netlist (TAPS 8 only, since the netlist keeps no parameters).
set -e
netlist=0
if [ "$1" = "--netlist" ]; then
  netlist=1
  shift
fi
taps=${1:-8}
seed=${2:-1}
frames=${3:-60}
restart=${4:-40}
if [ $netlist = 1 ] && [ "$taps" != 8 ]; then
  echo "run.sh: the netlist run needs TAPS 8" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
kind=$([ $netlist = 1 ] && echo yosys || echo rtl)
build=${BUILD_DIR:-$root/build/unit_rls}/unit_rls_${kind}_t${taps}_s${seed}
mkdir -p "$build"

engine_files="$root/rtl/part/pimc_rls_engine.sv $root/rtl/part/pimc_givens_unit.sv \
  $root/rtl/part/pimc_rls_scale.sv \
  $root/rtl/part/pimc_rls_encode.sv $root/rtl/part/pimc_rls_product_sum.sv \
  $root/rtl/part/pimc_rls_compress.sv $root/rtl/part/pimc_rsqrt.sv $root/rtl/part/pimc_rsqrt_table.sv"

python3 "$here/gen_vectors.py" --taps "$taps" --seed "$seed" --frames "$frames" --restart "$restart" --out "$build"

if [ $netlist = 1 ]; then
  cat > "$build/read.ys" <<YS
read_verilog -sv -lib $root/rtl/mem/fakeregfile_64x64.v
read_slang --top pimc_rls_engine --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions --unroll-limit 100000 $engine_files $root/rtl/mem/pimc_factor_ram.sv
hierarchy -top pimc_rls_engine
proc
flatten
opt_clean
bwmuxmap
bmuxmap
demuxmap
write_verilog -noattr $build/engine.v
YS
  yosys -q -l "$build/yosys.log" -s "$build/read.ys" > /dev/null || { tail -20 "$build/yosys.log"; exit 1; }
  dut_files="$here/dut_netlist.sv $build/engine.v"
else
  dut_files="$here/dut_rtl.sv $engine_files $root/rtl/mem/pimc_factor_ram.sv"
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -GTAPS="$taps" -GFRAMES="$frames" --top-module tb_rls_engine -Mdir "$build/obj" \
  "$here/tb_rls_engine.sv" $dut_files "$root/rtl/mem/fakeregfile_64x64.v" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }
cd "$build" && ./obj/Vtb_rls_engine | tee "$build/run.log"
grep -q PASS "$build/run.log"
