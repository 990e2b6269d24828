#!/usr/bin/env bash
# ============================================================================
# ci_summary.sh
# Closing line of a CI run
# ============================================================================
set -uo pipefail

folder=${STEP_DIR:-build/ci}
label=$(basename "$folder")
passed=$(grep -c '^pass ' "$folder/verdicts" 2>/dev/null)
failed=$(grep -c '^fail ' "$folder/verdicts" 2>/dev/null)
expected=$1

if [ "$((passed + failed))" -ne "$expected" ]; then
  echo "$label: $((passed + failed)) of $expected steps reported"
  failed=$((failed + expected - passed - failed))
fi

echo "$label: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
