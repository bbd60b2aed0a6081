#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../../.."
build=${MESH_BUILD_DIR:-build/unit_mesh}
mkdir -p "$build"

if ! verilator --binary --timing -j 2 --unroll-count 8 \
    --top-module tb -f tests/unit/mesh/unit_mesh.f \
    --Mdir "$build" -o tb_unit_mesh > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "mesh: 0 passed, 1 failed"
  exit 1
fi

sim="$build/tb_unit_mesh"
passed=0
failed=0

for seed in 1 2; do
  if "$sim" +seed=$seed > "$build/seed$seed.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "seed $seed failed, see $build/seed$seed.log"
  fi
  grep -E "^(list [0-9]+: [0-9]+ features|worst|tb_)" "$build/seed$seed.log" | sed "s/^/seed $seed: /"
done

# every check must catch a corrupted expectation in its own bench
for check in corrupt_mesh=1:tb_mesh corrupt_mesh=2:tb_mesh corrupt_mesh=3:tb_mesh \
             corrupt_feat=1:tb_feat_in corrupt_feat=2:tb_feat_in \
             corrupt_xform=1:tb_xform_buf; do
  option=${check%%:*}
  bench=${check##*:}
  log="$build/${option/=/_}.log"
  if "$sim" +seed=1 +$option > "$log" 2>&1; then
    failed=$((failed + 1))
    echo "$option: benches passed with a corrupted expectation"
  elif grep -q "^$bench: failed" "$log" && grep -q "^ERROR" "$log"; then
    passed=$((passed + 1))
    echo "$option: caught by $bench"
  else
    failed=$((failed + 1))
    echo "$option: failed for another reason, see $log"
  fi
done

echo "mesh: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
