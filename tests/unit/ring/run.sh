#!/usr/bin/env bash
set -euo pipefail

cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)"
build="${BUILD_DIR:-build/h_ring}/unit_ring"
mkdir -p "$build"

fail_build() {
  cat "$1"
  echo "ring: 0 passed, 1 failed"
  exit 1
}

# lint of the units
for top in tnr_ring_node tnr_cfg_snap tnr_clock_ctrl; do
  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$top" \
    rtl/tnr_pkg.sv rtl/tnr_sync.sv rtl/tnr_clock_gate.sv tb/models/ICGx2_ASAP7_75t_R.sv \
    "rtl/$top.sv" > "$build/lint_$top.log" 2>&1 || fail_build "$build/lint_$top.log"
done

# build without optimization and let both halves share one precompiled
# header, which the identical flags allow, to halve the build time
verilator --cc --exe --main --timing --timescale 1ps/1ps -Wno-ZERODLY \
  --top-module tb -f tests/unit/ring/files.f --Mdir "$build/obj" -o tb_ring \
  > "$build/build.log" 2>&1 || fail_build "$build/build.log"
flags=(-C "$build/obj" -f Vtb.mk -j 2 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0)
make "${flags[@]}" Vtb__pch.h.fast.gch verilated.o >> "$build/build.log" 2>&1 \
  || fail_build "$build/build.log"
cp "$build/obj/Vtb__pch.h.fast.gch" "$build/obj/Vtb__pch.h.slow.gch"
make "${flags[@]}" >> "$build/build.log" 2>&1 || fail_build "$build/build.log"

# name, pattern a broken unit must report (empty for a normal run), plusargs
runs=(
  "nominal||+seed=1 +need_ring=39"
  "fastring||+seed=3 +ring_half=450"
  "fault1|ring flit|+fault=1 +only=freeze"
  "fault2|differs from the frozen registers|+fault=2 +only=ring_sweep +seed=3 +ring_half=450"
  "fault3|STATUS .* stale|+fault=3 +only=status"
  "fault4|gated clock|+fault=4 +only=gates"
  "fault5|frozen while an accepted write|+fault=5 +only=stream"
)

run_one() {
  local name pattern args
  IFS='|' read -r name pattern args <<< "$1"
  local status=0
  # shellcheck disable=SC2086
  "$build/obj/tb_ring" $args > "$build/$name.log" 2>&1 || status=$?
  echo "$status" > "$build/$name.status"
}

# the long nominal run beside all the others
run_one "${runs[0]}" &
for entry in "${runs[@]:1}"; do
  run_one "$entry"
done
wait

passed=0
failed=0
for entry in "${runs[@]}"; do
  IFS='|' read -r name pattern args <<< "$entry"
  log="$build/$name.log"
  clean=0
  if [ "$(cat "$build/$name.status")" = 0 ] && grep -q '^ring: [0-9]* passed, 0 failed' "$log" \
     && ! grep -q '%Error' "$log"; then
    clean=1
  fi
  if [ -z "$pattern" ]; then
    if [ "$clean" -eq 1 ]; then
      passed=$((passed + 1))
      echo "pass  $name"
      sed -n '/^figures:/,/^ring:/p' "$log" | sed '1d;$d'
    else
      failed=$((failed + 1))
      echo "FAIL  $name ($log)"
      grep -m10 'error' "$log" || tail -n 20 "$log"
    fi
  elif [ "$clean" -eq 1 ]; then
    failed=$((failed + 1))
    echo "FAIL  $name passed although the unit is broken"
  elif grep -q "error: .*$pattern" "$log"; then
    passed=$((passed + 1))
    echo "pass  $name caught: $(grep -m1 "error: .*$pattern" "$log" | sed 's/^[0-9]* ps error: //')"
  else
    failed=$((failed + 1))
    echo "FAIL  $name failed for another reason ($log)"
    grep -m5 'error' "$log" || tail -n 20 "$log"
  fi
done

echo "ring: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
