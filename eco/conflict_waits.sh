#!/usr/bin/env bash
# roots of the copies before and after ECO 1
set -uo pipefail

before=$(cd "$1" && pwd)
after=$(cd "$2" && pwd)

# conflicts run of one copy at a lane count, into a log
conflicts() {
  local root=$1
  local lanes=$2
  local log=$3
  cd "$root" || return 1
  if [ "$lanes" = 1 ]; then
    bash tests/bench/run.sh conflicts > /dev/null
    cp build/h_tb/conflicts.log "$log"
  else
    # the design instance takes the lane count in a copy of the bench top
    local build=build/h_tb$lanes
    mkdir -p "$build"
    sed "s/^\(\s*\)tnr dut (/\1tnr #(.LANES($lanes)) dut (/" tb/tnr_tb.sv > "$build/tnr_tb.sv"
    grep -q "tnr #(.LANES($lanes)) dut (" "$build/tnr_tb.sv" || { echo "no design instance in tb/tnr_tb.sv"; return 1; }
    grep -v -e '^\s*$' -e '^tb/tnr_tb.sv$' tb/bench.f > "$build/bench.f"
    echo "$build/tnr_tb.sv" >> "$build/bench.f"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique \
      -j 4 --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module tnr_tb --Mdir "$build/obj" -o tnr_tb \
      -f "$build/bench.f" > "$build/build.log" 2>&1 || { echo "bench build failed, see $root/$build/build.log"; return 1; }
    "$build/obj/tnr_tb" +verilator+seed+1 +test=conflicts +lanes="$lanes" +period_ns=0.6667 > "$log" 2>&1
  fi
  grep -q '^BENCH PASS' "$log" || { echo "conflicts run failed, see $log"; return 1; }
}

figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$1"
}

status=0
for lanes in 1 4; do
  conflicts "$before" "$lanes" "$before/build/conflicts_lanes$lanes.log" || status=1
  conflicts "$after" "$lanes" "$after/build/conflicts_lanes$lanes.log" || status=1
  [ $status = 0 ] || break
  old=$before/build/conflicts_lanes$lanes.log
  new=$after/build/conflicts_lanes$lanes.log
  echo "LANES=$lanes, conflicts run, longest wait in cycles at the crossbar centre"
  printf '%-8s %-5s %-7s %-7s\n' channel lane before after
  for ((c = 0; c < 4 * lanes; c++)); do
    printf '%-8s %-5s %-7s %-7s\n' "$c" "$((c / 4))" "$(figure "$old" longest_wait_channel$c)" \
      "$(figure "$new" longest_wait_channel$c)"
  done
  for name in cycles_lost_to_taps cycles_lost_to_fills; do
    printf '%-22s %-7s %-7s\n' "$name" "$(figure "$old" $name)" "$(figure "$new" $name)"
  done
  printf '%-22s %-7s %-7s\n' samples_per_lane_cycle \
    "$(grep -oE '[0-9.]+ samples per lane cycle' "$old" | cut -d' ' -f1)" \
    "$(grep -oE '[0-9.]+ samples per lane cycle' "$new" | cut -d' ' -f1)"
done
exit $status
