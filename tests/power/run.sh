#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${1:-build/checks/power}
lanes=${2:?give the number of warp lanes of the netlist}
binary=$out/obj/tnr_power
mkdir -p "$out"
rm -f "$out/windows.txt"

# the bench's design instance takes the netlist's lane count in a copy of the bench top
sed "s/^\(\s*\)tnr dut (/\1tnr #(.LANES($lanes)) dut (/" tb/tnr_tb.sv > "$out/tnr_tb.sv.new"
if ! grep -q "tnr #(.LANES($lanes)) dut (" "$out/tnr_tb.sv.new"; then
  echo "no design instance found in tb/tnr_tb.sv"
  exit 1
fi
cmp -s "$out/tnr_tb.sv.new" "$out/tnr_tb.sv" || mv "$out/tnr_tb.sv.new" "$out/tnr_tb.sv"
grep -v -e '^\s*$' -e '^tb/tnr_tb.sv$' tb/bench.f > "$out/bench.f.new"
echo "$out/tnr_tb.sv" >> "$out/bench.f.new"
cmp -s "$out/bench.f.new" "$out/bench.f" || mv "$out/bench.f.new" "$out/bench.f"
rm -f "$out/tnr_tb.sv.new" "$out/bench.f.new"

# build
sources=$(cat "$out/bench.f")
if [ ! -x "$binary" ] || [ -n "$(find $sources tests/power -newer "$binary" 2>/dev/null)" ]; then
  echo "building $binary with $lanes lanes"
  if ! verilator --cc --exe --build --timing --timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique \
      --trace-saif --trace-max-array 4096 --trace-max-width 65536 \
      -j 4 --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module tnr_tb --Mdir "$out/obj" -o tnr_power \
      tests/power/power.vlt -f "$out/bench.f" tests/power/main.cpp > "$out/build.log" 2>&1; then
    grep -m 20 '%Error' "$out/build.log"
    echo "power bench build failed, see $out/build.log"
    exit 1
  fi
fi

run() {
  local name=$1
  shift
  "$binary" +verilator+seed+1 +test=workload +lanes="$lanes" +period_ns=0.6667 "$@" > "$out/$name.log" 2>&1
  local code=$?
  if [ $code -ne 0 ] || ! grep -q '^BENCH PASS' "$out/$name.log" || grep -q -e '%Error' -e 'BENCH FAIL' "$out/$name.log"; then
    echo "workload run $name failed (exit $code), see $out/$name.log"
    exit 1
  fi
}

figure() {
  local value
  value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/markers.log")
  [ -n "$value" ] && printf '%.0f' "$(echo "$value * 1000" | bc)"
}

# the bench's own markers, then one traced run per window
run markers
busy="$(figure busy_start_ns):$(figure busy_end_ns)"
idle="$(figure idle_start_ns):$(figure idle_end_ns)"
for range in "$busy" "$idle"; do
  if ! [[ $range =~ ^[0-9]+:[0-9]+$ ]]; then
    echo "the workload run printed no complete window, see $out/markers.log"
    exit 1
  fi
done
run busy +window_ps="$busy" +saif="$out/busy.saif"
run idle +window_ps="$idle" +saif="$out/idle.saif"

{
  echo "window start_ps end_ps opened_ps closed_ps"
  for name in busy idle; do
    range=${!name}
    opened=$(awk '$1 == "WINDOW" && $2 == "open" { print $3 }' "$out/$name.log")
    closed=$(awk '$1 == "WINDOW" && $2 == "close" { print $3 }' "$out/$name.log")
    if [ -z "$opened" ] || [ -z "$closed" ]; then
      echo "the $name run wrote no complete SAIF file, see $out/$name.log" >&2
      exit 1
    fi
    echo "$name ${range%:*} ${range#*:} $opened $closed"
  done
} > "$out/windows.txt.new"
mv "$out/windows.txt.new" "$out/windows.txt"
cat "$out/windows.txt"
