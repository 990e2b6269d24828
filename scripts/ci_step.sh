#!/usr/bin/env bash
# ============================================================================
# ci_step.sh
# Runs one CI step and records its verdict
# ============================================================================
set -uo pipefail

# STEP_DIR holds the logs and verdicts; make signoff uses its own.
folder=${STEP_DIR:-build/ci}
name=$1
shift
mkdir -p "$folder"
log=$folder/$name.log

start=$(date +%s)
"$@" >"$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 0 ]; then
  echo "pass $name ${seconds}s"
  echo "pass $name" >>"$folder/verdicts"
else
  echo "FAIL $name ${seconds}s (exit $status), last lines of $log:"
  tail -n 25 "$log" | sed 's/^/    /'
  echo "fail $name" >>"$folder/verdicts"
fi
exit 0
