#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=build/h_tb
binary=$build/obj/tnr_tb
runs=(workload latency conflicts misses resets ring wide b2b extreme altbase dense handover)
selected=${1:-all}
shift || true

mkdir -p "$build"
sources=$(grep -v '^\s*$' tb/bench.f)
if [ ! -x "$binary" ] || [ -n "$(find $sources tb/bench.f tests/bench/run.sh -newer "$binary" 2>/dev/null)" ]; then
  echo "building $binary"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique \
      -j 4 --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module tnr_tb --Mdir "$build/obj" -o tnr_tb \
      -f tb/bench.f > "$build/build.log" 2>&1; then
    grep -m 20 '%Error' "$build/build.log"
    echo "bench build failed, see $build/build.log"
    exit 1
  fi
fi

if [ "$selected" = all ]; then
  list=("${runs[@]}")
else
  list=("$selected")
fi

passed=0
failed=0
total=0
for name in "${list[@]}"; do
  log=$build/$name.log
  extra=()
  # the resets run starts from random register contents
  if [ "$name" = resets ]; then
    extra=(+verilator+rand+reset+2)
  fi
  start=$(date +%s.%N)
  "$binary" +verilator+seed+1 "${extra[@]}" +test="$name" "$@" +period_ns=0.6667 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc | xargs printf '%.3f')
  verdict=$(grep -v -e '^FIGURE ' -e '^- ' -e '^\s*$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -e '%Error' -e 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  total=$(echo "$total + $seconds" | bc)
  printf '%-10s %s  %8s s  %s\n' "$name" "$result" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  if [ $result = FAIL ]; then
    grep -m 3 -e '%Error' -e 'BENCH FAIL' "$log" | cut -c 1-300
  fi
done
echo "total $total s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
