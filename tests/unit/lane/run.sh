#!/usr/bin/env bash
set -euo pipefail

cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)"
build="${BUILD_DIR:-build/h_lane}/unit_lane"
mkdir -p "$build"

# lint the units, then build the bench with light C++ optimisation to keep the run short
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module tnr_warp_lane \
  rtl/tnr_pkg.sv rtl/tnr_lane_csa.sv rtl/tnr_lane_fifo.sv rtl/tnr_warp_map.sv \
  rtl/tnr_warp_lane.sv > "$build/lint.log" 2>&1 || {
  cat "$build/lint.log"
  echo "lane: 0 passed, 1 failed"
  exit 1
}

verilator --binary --timing -j 2 -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME \
  -Wno-BLKSEQ -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --unroll-count 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module tb -f tests/unit/lane/lane.f \
  --Mdir "$build/obj" -o tb_lane > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "lane: 0 passed, 1 failed"
  exit 1
}

passed=0
failed=0

# two runs at a time, each in its own log
declare -A status
launch() {
  local name="$1"
  shift
  "$build/obj/tb_lane" "$@" > "$build/$name.log" 2>&1 &
  status[$name]=$!
}
finished() {
  local rc=0
  wait "${status[$1]}" || rc=$?
  return $rc
}

# normal runs must pass: the small frames with lost taps, a late walker, a
# stalled output and frames that end early or run long, then the 1024 x 32
# geometry with a rate floor
launch nominal +verilator+seed+1
launch wide +verilator+seed+2 +width=1024 +height=32 +lag=0 +loss=0 +stall=0 +rate=60
for name in nominal wide; do
  if finished "$name"; then
    passed=$((passed + 1))
    echo "pass  $name"
    grep -E '^figures|^corners|samples per' "$build/$name.log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
    grep -E 'error|Error' "$build/$name.log" | head -20 | sed 's/^/      /'
  fi
done

# the checks must catch a wrong reciprocal, a wrong blend weight, corner
# positions 1/32 sample off and a walker that shows its frame bit before it
# drops the last frame's watermark
launch bad_reciprocal +skew=1
launch bad_weight +mutate=1
for name in bad_reciprocal bad_weight; do
  if finished "$name"; then
    failed=$((failed + 1))
    echo "FAIL  $name passed, the check is blind"
  else
    passed=$((passed + 1))
    echo "pass  $name is caught"
  fi
done

launch bad_corner +corner_fault=1
if finished bad_corner; then
  failed=$((failed + 1))
  echo "FAIL  bad_corner passed, the check is blind"
elif grep -q '^corner 7680 x 4320 identity luma sample (0, 0) ' "$build/bad_corner.log"; then
  passed=$((passed + 1))
  echo "pass  bad_corner is caught"
else
  failed=$((failed + 1))
  echo "FAIL  bad_corner failed for another reason (see $build/bad_corner.log)"
fi

launch early_frame +early_frame=1
if finished early_frame; then
  failed=$((failed + 1))
  echo "FAIL  early_frame passed, the check is blind"
elif grep -q 'error: tap [0-3] issued before the walker took the frame' "$build/early_frame.log"; then
  passed=$((passed + 1))
  echo "pass  early_frame is caught"
else
  failed=$((failed + 1))
  echo "FAIL  early_frame failed for another reason (see $build/early_frame.log)"
fi

echo "lane: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
