#!/usr/bin/env bash
# Four-state reset check of pimc_top: tests/xcheck/run.sh OUT_DIR RTL_FILES...
set -euo pipefail
out=$1
shift
mkdir -p "$out"
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
seq_model=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
seq_lib=$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
files=()
for file in "$@"; do
  files+=("$(cd "$(dirname "$file")" && pwd)/$(basename "$file")")
done

# Icarus takes neither packed-array parameters nor the RTL's non-constant
# part selects, so Yosys elaborates the RTL into plain Verilog first. proc
# keeps every register without an initial value, which is what this check
# is about.
yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $seq_lib
  read_verilog -lib $root/rtl/mem/fakeregfile_64x64.v $root/rtl/mem/fakeregfile_128x64.v
  read_slang --top pimc_top ${files[*]}
  hierarchy -check -top pimc_top
  proc
  opt_clean
  write_verilog -noattr $out/pimc_top_rtl.v"

# The kit's file holds the clock gate's model and prints a "sorry" for
# each of its edge-sensitive timing paths, which Icarus ignores.
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  "$seq_model" "$root/rtl/mem/fakeregfile_64x64.v" "$root/rtl/mem/fakeregfile_128x64.v" \
  "$out/pimc_top_rtl.v" "$here/xcheck_tb.sv" > "$out/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$out/compile.log" | tail -n 20; exit 1; }

# The bench plays the workload case, whose files it reads at run time.
vvp -n "$out/xcheck.vvp" +case="$root/tests/cases/workload" > "$out/run.log" 2>&1 \
  || { tail -n 20 "$out/run.log"; exit 1; }
grep "^XCHECK" "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
