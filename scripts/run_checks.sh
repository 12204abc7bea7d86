#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_checks.sh    Runs make targets in turn and counts them
# ----------------------------------------------------------------------

# Every target runs even after a failure, so that one report shows all
# misses; the exit status is non-zero if any failed.
set -u

passed=0
failed=0
failed_names=()

for target in "$@"; do
  echo "=== make ${target}"
  start=$(date +%s)
  if make --no-print-directory "${target}"; then
    passed=$((passed + 1))
    echo "=== ${target}: passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_names+=("${target}")
    echo "=== ${target}: FAILED in $(( $(date +%s) - start )) s"
  fi
done

if [ "${failed}" -gt 0 ]; then
  echo "failed: ${failed_names[*]}"
fi
echo "checks: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
