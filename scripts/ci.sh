#!/usr/bin/env bash
# ============================================================================
# ci.sh  --  checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0

# ---- bench and mutants of both levels, in the background -------------------
# The partition is tested where it stands, by the top's testbench.
(
  signoff run signoff/dsirx.toml --only lock,design,bench,mutants \
    --out "$log_dir/signoff_function" >"$log_dir/function.log" 2>&1
  top_status=$?
  signoff run signoff/slice_bank.toml --only lock,design,bench,mutants \
    --out "$log_dir/signoff_bank_function" >"$log_dir/bank_function.log" 2>&1
  bank_status=$?
  [ "$top_status" -eq 0 ] && [ "$bank_status" -eq 0 ]
) &
function_job=$!

# ---- line and branch coverage of both levels, in the background ------------
(
  signoff run signoff/dsirx.toml --only coverage \
    --out "$log_dir/signoff_coverage" >"$log_dir/coverage.log" 2>&1
  top_status=$?
  signoff run signoff/slice_bank.toml --only coverage \
    --out "$log_dir/signoff_bank_coverage" >"$log_dir/bank_coverage.log" 2>&1
  bank_status=$?
  [ "$top_status" -eq 0 ] && [ "$bank_status" -eq 0 ]
) &
coverage_job=$!

# ---- flow through placement and early sign-off -----------------------------
step() {
  local name=$1
  shift
  echo "---- $name"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "$name: PASS"
    passed=$((passed + 1))
  else
    echo "$name: FAIL (see $log_dir/$name.log)"
    tail -20 "$log_dir/$name.log"
    failed=$((failed + 1))
  fi
}

step flow make flow-ci

# ---- port resets against the FIFO SRAM write pins ---------------------------
step fifo-reset make --no-print-directory check-fifo-reset

# ---- collect the function result -------------------------------------------
echo "---- function"
if wait "$function_job"; then
  echo "function: PASS"
  passed=$((passed + 1))
else
  echo "function: FAIL (see $log_dir/function.log and $log_dir/bank_function.log)"
  failed=$((failed + 1))
fi
grep -E '^(PASS|FAIL|ERROR|OPEN) |^figures|^SIGNOFF' "$log_dir/function.log" | cut -c1-300
grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF' "$log_dir/bank_function.log" | cut -c1-300

# ---- collect the coverage result -------------------------------------------
echo "---- coverage"
if wait "$coverage_job"; then
  echo "coverage: PASS"
  passed=$((passed + 1))
else
  echo "coverage: FAIL (see $log_dir/coverage.log and $log_dir/bank_coverage.log)"
  failed=$((failed + 1))
fi
grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF' "$log_dir/coverage.log" "$log_dir/bank_coverage.log" | cut -c1-300

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
