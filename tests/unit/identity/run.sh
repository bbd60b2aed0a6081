#!/usr/bin/env bash
set -euo pipefail

# new (the default, as in make unit): the sweep on the reference model must pass; old: the
# same sweep on the model and package of the frozen RTL, read from the repository's
# history, must fail; all runs both
mode="${1:-new}"
cd "$(git -C "$(dirname "$0")" rev-parse --show-toplevel)"
build="${BUILD_DIR:-build/h_identity}/unit_identity"
frozen=77cffad
mkdir -p "$build"

passed=0
failed=0

# build and run the sweep: name, package, model
sweep() {
  rm -rf "$build/$1"
  if ! verilator --binary -j 2 --top sweep_tb -Mdir "$build/$1" "$2" "$3" \
      tests/unit/identity/sweep_tb.sv > "$build/$1_build.log" 2>&1; then
    cat "$build/$1_build.log"
    return 2
  fi
  local start status=0
  start=$(date +%s)
  "$build/$1/Vsweep_tb" > "$build/$1.log" 2>&1 || status=$?
  grep '^identity sweep:' "$build/$1.log" | sed 's/^/      /'
  echo "      sweep run in $(($(date +%s) - start)) s"
  if ! grep -q '^identity sweep: worst error [0-9]' "$build/$1.log"; then
    echo "      the sweep did not complete (see $build/$1.log)"
    return 2
  fi
  return $status
}

if [ "$mode" = all ] || [ "$mode" = new ]; then
  status=0
  sweep new rtl/tnr_pkg.sv tb/tnr_model_pkg.sv || status=$?
  if [ "$status" = 0 ] && grep -q '^identity sweep: pass$' "$build/new.log"; then
    passed=$((passed + 1))
    echo "pass  every sample of every allowed size maps onto itself"
  else
    failed=$((failed + 1))
    echo "FAIL  identity sweep on the reference model (see $build/new.log)"
  fi
fi

# the formats of the frozen RTL drift by the amounts the specification gives
if [ "$mode" = all ] || [ "$mode" = old ]; then
  mkdir -p "$build/frozen"
  if git show "$frozen:tb/tnr_model_pkg.sv" > "$build/frozen/tnr_model_pkg.sv" &&
     git show "$frozen:rtl/tnr_pkg.sv" > "$build/frozen/tnr_pkg.sv"; then
    status=0
    sweep old "$build/frozen/tnr_pkg.sv" "$build/frozen/tnr_model_pkg.sv" || status=$?
    if [ "$status" = 1 ] && grep -q '^identity sweep: FAIL' "$build/old.log" &&
       grep -q '^identity sweep: worst error at W 7680 239/32 ' "$build/old.log" &&
       grep -q '^identity sweep: worst error at H 4320 155/32 ' "$build/old.log"; then
      passed=$((passed + 1))
      echo "pass  the sweep fails on the formats of $frozen, as it must"
    else
      failed=$((failed + 1))
      echo "FAIL  the sweep on the formats of $frozen did not fail as expected (see $build/old.log)"
    fi
  else
    failed=$((failed + 1))
    echo "FAIL  cannot read the model of $frozen from the repository history"
  fi
fi

echo "identity: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
