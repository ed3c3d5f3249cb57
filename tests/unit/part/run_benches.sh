#!/usr/bin/env bash
# Unit benches of the partition: lane receiver, tap filter, the lane side
# of pimc_part (lanes, elastic buffers, filters with zero weights), and the
# RLS settings that pimc_part takes at a frame's snapshot slot.
# EXTRA_SOURCES may name further files, for example a stand-in RLS engine,
# for the lane-side bench. RTL names another rtl folder to test.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build}/unit/part
HERE=$ROOT/tests/unit/part
RTL=${RTL:-rtl}
VERILATOR_FLAGS=(--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style)
mkdir -p "$BUILD"
: > "$BUILD/results.log"
cd "$ROOT"

verilator "${VERILATOR_FLAGS[@]}" --Mdir "$BUILD/lane_rx" --top-module tb_pimc_lane_rx -o sim \
  "$HERE/tb_pimc_lane_rx.sv" "$HERE/lane_source.sv" "$RTL"/part/pimc_lane_rx.sv > "$BUILD/lane_rx.log"
for offset in 0 1 37 65; do
  "$BUILD/lane_rx/sim" +offset=$offset | tee -a "$BUILD/results.log" | grep -E "^(PASS|FAIL|ERROR)"
done

verilator "${VERILATOR_FLAGS[@]}" --Mdir "$BUILD/tap_filter" --top-module tb_pimc_tap_filter -o sim \
  "$HERE/tb_pimc_tap_filter.sv" "$HERE/ICGx1_ASAP7_75t_R.sv" "$RTL"/common/pimc_clock_gate.sv \
  "$RTL"/part/pimc_tap_filter.sv > "$BUILD/tap_filter.log"
"$BUILD/tap_filter/sim" | tee -a "$BUILD/results.log" | grep -E "^(PASS|FAIL|ERROR)"

# shellcheck disable=SC2086
verilator "${VERILATOR_FLAGS[@]}" --Mdir "$BUILD/part_lanes" --top-module tb_pimc_part_lanes -o sim \
  "$HERE/part_bench_pkg.sv" "$HERE/tb_pimc_part_lanes.sv" "$HERE/part_schedule.sv" "$HERE/lane_pair.sv" \
  "$HERE/lane_source.sv" "$HERE/part_device.sv" "$HERE/ICGx1_ASAP7_75t_R.sv" \
  "$RTL"/common/*.sv "$RTL"/mem/*.sv "$RTL"/mem/*.v "$RTL"/part/*.sv ${EXTRA_SOURCES:-} > "$BUILD/part_lanes.log"
"$BUILD/part_lanes/sim" | tee -a "$BUILD/results.log" | grep -E "^(PASS|FAIL|ERROR)"
"$BUILD/part_lanes/sim" +mode=overflow +release_delay=18 | tee -a "$BUILD/results.log" | grep -E "^(PASS|FAIL|ERROR)"
"$BUILD/part_lanes/sim" +mode=underflow +release_delay=14 | tee -a "$BUILD/results.log" | grep -E "^(PASS|FAIL|ERROR)"

verilator "${VERILATOR_FLAGS[@]}" --Mdir "$BUILD/part_snapshot" --top-module tb_pimc_part_snapshot -o sim \
  "$HERE/part_bench_pkg.sv" "$HERE/tb_pimc_part_snapshot.sv" "$HERE/part_schedule.sv" "$HERE/lane_pair.sv" \
  "$HERE/lane_source.sv" "$HERE/part_device.sv" "$HERE/ICGx1_ASAP7_75t_R.sv" \
  "$RTL"/common/*.sv "$RTL"/mem/*.sv "$RTL"/mem/*.v "$RTL"/part/*.sv > "$BUILD/part_snapshot.log"

# Frame 3 has 9 cycles between the snapshot slot and the next, frame 4 has 8.
for param in floor beta enable; do
  for frame in 3 4; do
    "$BUILD/part_snapshot/sim" +param=$param +frame=$frame | tee -a "$BUILD/results.log" | grep -E "^(PASS|FAIL|ERROR)"
  done
done

! grep -qE "^(FAIL|ERROR)" "$BUILD/results.log"
