#!/usr/bin/env bash
set -euo pipefail

cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)"
build="${BUILD_DIR:-build/h_cache}/unit_cache"
mkdir -p "$build"

# four lanes, and one lane, where the walker has a single position map; each build starts
# in an empty folder because a rebuild over older objects stopped the elaboration with an
# internal error on the hierarchical enum reference u_dut.IDLE
for lanes in 4 1; do
  rm -rf "$build/obj$lanes"
  verilator --binary --timing -j 2 -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -GLANES=$lanes \
    --top-module tb_cache -f tests/unit/cache/cache.f \
    --Mdir "$build/obj$lanes" -o tb_cache > "$build/build$lanes.log" 2>&1 || {
    cat "$build/build$lanes.log"
    echo "cache: 0 passed, 1 failed"
    exit 1
  }
done

passed=0
failed=0

lanes=4

run() {
  local name="$1"
  shift
  timeout 120 "$build/obj$lanes/tb_cache" "$@" > "$build/$name.log" 2>&1
}

# normal runs must pass
for spec in 4:1 4:5 1:1 1:5; do
  IFS=: read -r lanes seed <<< "$spec"
  name="seed$seed"
  [ "$lanes" = 4 ] || name="lanes${lanes}_seed$seed"
  if run "$name" +verilator+seed+$seed && grep -q "tb_cache: 1 passed" "$build/$name.log"; then
    passed=$((passed + 1))
    echo "pass  $name"
    grep -v '^-\|tb_cache: 1 passed' "$build/$name.log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    echo "FAIL  $name (see $build/$name.log)"
    grep -m5 'Error' "$build/$name.log" || tail -n 10 "$build/$name.log"
  fi
done

# each sabotage must be caught by the check named here
for spec in "no_frame_clear:1:4:word [0-9a-f]+, expected|refill: frame did not finish" \
            "every_line_free:2:4:parts ahead|still uses it" \
            "no_pass_bit:3:4:pass 0|pass bit" \
            "no_epoch_kill:4:4:wide: frame did not finish" \
            "wrong_fill_data:5:4:expected [0-9a-f]+$" \
            "frame_bit_at_end:6:4:walk_frame is" \
            "part_ends_differ:7:1:part_ends_equal"; do
  IFS=: read -r name mode lanes pattern <<< "$spec"
  if run "$name" +sabotage=$mode +verilator+error+limit+100; then
    failed=$((failed + 1))
    echo "FAIL  $name passed although the walker is broken"
  elif grep -Eq "Error.*($pattern)" "$build/$name.log"; then
    passed=$((passed + 1))
    echo "pass  $name caught: $(grep -Em1 "Error.*($pattern)" "$build/$name.log" | sed 's/.*fail: //')"
  else
    failed=$((failed + 1))
    echo "FAIL  $name failed for another reason (see $build/$name.log)"
    grep -m5 'Error' "$build/$name.log" || true
  fi
done

echo "cache: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
