#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../../.."
build=build/h_model
sources="rtl/tnr_pkg.sv tb/tnr_model_pkg.sv tests/unit/model/model_tb.sv"
passed=0
failed=0

pass() {
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

if ! command -v verilator > /dev/null; then
  echo "FAIL verilator not found"
  exit 1
fi
mkdir -p "$build"
rm -rf "$build/obj"

# lint with every warning
if verilator --lint-only --quiet -Wall tests/unit/model/lint.vlt --top model_tb $sources; then
  pass
else
  fail "lint"
fi

# build as the testbench does
if verilator --binary --timing -j 2 --top model_tb -Mdir "$build/obj" $sources > "$build/build.log" 2>&1; then
  pass
else
  cat "$build/build.log"
  fail "build"
  echo "model: $passed passed, $failed failed"
  exit 1
fi

# hand-computed cases, workload figures and the cross-checks
"$build/obj/Vmodel_tb" > "$build/self_test.log" 2>&1
status=$?
grep -v "^- " "$build/self_test.log"
if [ "$status" -eq 0 ] && grep -q "^checks: [1-9][0-9]* passed, 0 failed$" "$build/self_test.log"; then
  pass
else
  fail "self-test"
fi

# every check must fail when each observed value is off by one
"$build/obj/Vmodel_tb" +corrupt > "$build/corrupt.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "^checks: 0 passed, [1-9][0-9]* failed$" "$build/corrupt.log"; then
  pass
else
  fail "corrupted values were not all caught"
fi

# random lists against the independent implementation, then with one sample changed
if ! command -v python3 > /dev/null; then
  fail "python3 not found"
elif "$build/obj/Vmodel_tb" +dump="$build/random.txt" +cases=5 +seed=1 > "$build/random.log" 2>&1 &&
     python3 tests/unit/model/reference.py "$build/random.txt"; then
  pass
else
  fail "random cases"
fi
if "$build/obj/Vmodel_tb" +dump="$build/corrupt.txt" +cases=1 +seed=1 +corrupt > /dev/null 2>&1 &&
   ! python3 tests/unit/model/reference.py "$build/corrupt.txt" > "$build/corrupt_reference.log"; then
  pass
else
  fail "a changed sample was not caught"
fi

# a dump whose RCP_CW is one off the register formula
awk '/^case / && !done { $4 = $4 + 1; done = 1 } { print }' "$build/random.txt" > "$build/register.txt"
if ! python3 tests/unit/model/reference.py "$build/register.txt" > "$build/register_reference.log" &&
   grep -q " 1 cell registers" "$build/register_reference.log"; then
  pass
else
  fail "a wrong reciprocal register was not caught"
fi

# one workload frame must take well under a second
for width in 1024 7680; do
  start=$(date +%s%N)
  "$build/obj/Vmodel_tb" +speed=$width > "$build/speed_$width.log" 2>&1
  status=$?
  elapsed=$((($(date +%s%N) - start) / 1000000))
  echo "model: $width x 32 frame in $elapsed ms"
  if [ "$status" -eq 0 ] && [ "$elapsed" -lt 500 ]; then
    pass
  else
    fail "$width x 32 frame"
  fi
done

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
