#!/bin/bash
# ============================================================================
# check_sdc_standalone.sh  --  SDC files free of sourced files and procedures
# ============================================================================

# The mode SDCs source the sign-off installation's sdc.tcl and call its
# procedures, which an integrator does not have. Comment lines are skipped.
pattern='(^|[;[{[:space:]])(source|proc|at_mean_arrival|mean_clock_arrival)[[:space:]]|clock_arrival::|sdc\.tcl'

if [ $# -eq 0 ]; then
  echo "check-sdc-standalone: no SDC given"
  echo FAIL
  exit 1
fi

failed=0
for sdc in "$@"; do
  if [ ! -s "$sdc" ]; then
    echo "$sdc: missing or empty"
    failed=$((failed + 1))
  elif grep -n -E "$pattern" "$sdc" | grep -v -E '^[0-9]+:[[:space:]]*#' | head -n 3 | sed "s|^|$sdc:|" | grep .; then
    echo "$sdc: sources a file or uses a procedure of the sign-off installation"
    failed=$((failed + 1))
  elif ! grep -q -E '^create_clock ' "$sdc"; then
    echo "$sdc: no create_clock"
    failed=$((failed + 1))
  fi
done

echo "check-sdc-standalone: $# files, $failed fail"
if [ $failed -ne 0 ]; then
  echo FAIL
  exit 1
fi
echo PASS
