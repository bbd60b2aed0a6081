#!/usr/bin/env bash
set -euo pipefail

mode="${1:-}"
cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)"
build="${BUILD_DIR:-build/h_lane}/unit_pix"
mkdir -p "$build"

for top in tnr_pix_in tnr_pix_out; do
  verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module "$top" \
    rtl/tnr_pkg.sv rtl/tnr_lane_fifo.sv "rtl/$top.sv" > "$build/lint_$top.log" 2>&1 || {
    cat "$build/lint_$top.log"
    echo "pix: 0 passed, 1 failed"
    exit 1
  }
done

verilator --binary --timing -j 2 -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME \
  -Wno-BLKSEQ -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --unroll-count 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module tb -f tests/unit/pix/pix.f \
  --Mdir "$build/obj" -o tb_pix > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "pix: 0 passed, 1 failed"
  exit 1
}

passed=0
failed=0

run() {
  local name="$1"
  shift
  "$build/obj/tb_pix" "$@" > "$build/$name.log" 2>&1
}

# normal runs must pass: 2 to 5 lanes side by side, with back-pressure from
# the sink and the lanes, slow frame answers, and idle gaps that close the gate;
# the last run sends lone beats to bound the latency through both units
for spec in "nominal +verilator+seed+1" \
            "seed2 +verilator+seed+2 +gap=5 +sink=50 +lanestall=40" \
            "seed3 +verilator+seed+3 +gap=0 +sink=0 +lanestall=0" \
            "latency +verilator+seed+4 +gap=97 +sink=0 +lanestall=0 +quick=1 +latency=12"; do
  set -- $spec
  name="$1"
  shift
  if run "$name" "$@"; then
    passed=$((passed + 1))
    echo "pass  $name"
    grep '^figures' "$build/$name.log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
    grep -E 'error|Error' "$build/$name.log" | head -20 | sed 's/^/      /'
  fi
done

# the checks must catch a frame end counted from the wrong height and a sample
# taken from the wrong lane
for spec in "bad_height +mutate=1" "bad_lane +mutate=2"; do
  set -- $spec
  name="$1"
  shift
  if run "$name" "$@"; then
    failed=$((failed + 1))
    echo "FAIL  $name passed, the check is blind"
  else
    passed=$((passed + 1))
    echo "pass  $name is caught"
  fi
done

# with "full", the sample path through two real lanes: beats and the latency bound
if [ "$mode" = full ]; then
  verilator --binary --timing -j 2 -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME \
    -Wno-BLKSEQ -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --unroll-count 4 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module tb -f tests/unit/pix/pipe.f \
    --Mdir "$build/pipe" -o tb_pipe > "$build/pipe_build.log" 2>&1 || {
    cat "$build/pipe_build.log"
    failed=$((failed + 1))
  }
  if [ -x "$build/pipe/tb_pipe" ]; then
    if "$build/pipe/tb_pipe" +bound=22 > "$build/pipe.log" 2>&1; then
      passed=$((passed + 1))
      echo "pass  pipe"
      grep '^figures' "$build/pipe.log" | sed 's/^/      /'
    else
      failed=$((failed + 1))
      echo "FAIL  pipe"
      grep -E 'error|Error' "$build/pipe.log" | head -20 | sed 's/^/      /'
    fi
    if "$build/pipe/tb_pipe" +bound=14 > "$build/pipe_bound.log" 2>&1; then
      failed=$((failed + 1))
      echo "FAIL  tight_bound passed, the latency check is blind"
    else
      passed=$((passed + 1))
      echo "pass  tight_bound is caught"
    fi
  fi
fi

echo "pix: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
