#!/usr/bin/env bash
set -euo pipefail

cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)"
build="${BUILD_DIR:-build/h_cache}/unit_xbar"
mkdir -p "$build/obj"

verilator --binary --timing -j 2 -Wno-WIDTHEXPAND \
  --top-module tb_xbar -f tests/unit/xbar/xbar.f \
  --Mdir "$build/obj" -o tb_xbar > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "xbar: 0 passed, 1 failed"
  exit 1
}

passed=0
failed=0

run() {
  local name="$1"
  shift
  timeout 60 "$build/obj/tb_xbar" "$@" > "$build/$name.log" 2>&1
}

# normal runs must pass
for seed in 1 7; do
  name="seed$seed"
  if run "$name" +verilator+seed+$seed && grep -q "tb_xbar: 1 passed" "$build/$name.log"; then
    passed=$((passed + 1))
    echo "pass  $name"
    grep -v '^-\|tb_xbar: 1 passed' "$build/$name.log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    echo "FAIL  $name (see $build/$name.log)"
    grep -m5 'Error' "$build/$name.log" || tail -n 10 "$build/$name.log"
  fi
done

# each sabotage must be caught by the check named here
for spec in "reversed_priority:1:grant" "no_forced_write:2:full buffer" "bank_address:3:read address"; do
  IFS=: read -r name mode pattern <<< "$spec"
  if run "$name" +sabotage=$mode; then
    failed=$((failed + 1))
    echo "FAIL  $name passed although the crossbar is broken"
  elif grep -q "Error.*$pattern" "$build/$name.log"; then
    passed=$((passed + 1))
    echo "pass  $name caught: $(grep -m1 "Error.*$pattern" "$build/$name.log" | sed 's/.*fail: //')"
  else
    failed=$((failed + 1))
    echo "FAIL  $name failed for another reason (see $build/$name.log)"
    grep -m5 'Error' "$build/$name.log" || true
  fi
done

echo "xbar: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
