#!/usr/bin/env bash
# Unit benches of the partition: lane receiver, tap filter, and the lane side
# of pimc_part (lanes, elastic buffers, filters with zero weights).
# EXTRA_SOURCES may name further files, for example a stand-in RLS engine.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build}/unit/part
HERE=$ROOT/tests/unit/part
VERILATOR_FLAGS=(--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style)
mkdir -p "$BUILD"
: > "$BUILD/results.log"
cd "$ROOT"

verilator "${VERILATOR_FLAGS[@]}" --Mdir "$BUILD/lane_rx" --top-module tb_pimc_lane_rx -o sim \
  "$HERE/tb_pimc_lane_rx.sv" "$HERE/lane_source.sv" rtl/part/pimc_lane_rx.sv > "$BUILD/lane_rx.log"
for offset in 0 1 37 65; do
  "$BUILD/lane_rx/sim" +offset=$offset | tee -a "$BUILD/results.log" | grep -E "^(PASS|FAIL|ERROR)"
done

verilator "${VERILATOR_FLAGS[@]}" --Mdir "$BUILD/tap_filter" --top-module tb_pimc_tap_filter -o sim \
  "$HERE/tb_pimc_tap_filter.sv" "$HERE/ICGx1_ASAP7_75t_R.sv" rtl/common/pimc_clock_gate.sv \
  rtl/part/pimc_tap_filter.sv > "$BUILD/tap_filter.log"
"$BUILD/tap_filter/sim" | tee -a "$BUILD/results.log" | grep -E "^(PASS|FAIL|ERROR)"

# shellcheck disable=SC2086
verilator "${VERILATOR_FLAGS[@]}" --Mdir "$BUILD/part_lanes" --top-module tb_pimc_part_lanes -o sim \
  "$HERE/tb_pimc_part_lanes.sv" "$HERE/lane_source.sv" "$HERE/ICGx1_ASAP7_75t_R.sv" \
  rtl/common/*.sv rtl/mem/*.sv rtl/mem/*.v rtl/part/*.sv ${EXTRA_SOURCES:-} > "$BUILD/part_lanes.log"
"$BUILD/part_lanes/sim" | tee -a "$BUILD/results.log" | grep -E "^(PASS|FAIL|ERROR)"
"$BUILD/part_lanes/sim" +mode=overflow +release_delay=18 | tee -a "$BUILD/results.log" | grep -E "^(PASS|FAIL|ERROR)"
"$BUILD/part_lanes/sim" +mode=underflow +release_delay=14 | tee -a "$BUILD/results.log" | grep -E "^(PASS|FAIL|ERROR)"

! grep -qE "^(FAIL|ERROR)" "$BUILD/results.log"
