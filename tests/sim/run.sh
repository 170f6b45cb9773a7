#!/bin/bash
# ============================================================================
# run.sh : one simulation run and its verdict line
# ============================================================================

# run.sh LOG COMMAND... runs COMMAND into LOG and passes only on an exit
# status of 0 with a PASS line last and no FAIL line.

set -u
log=$1
shift
name=$(basename "$log" .log)

SECONDS=0
timeout 600 "$@" > "$log" 2>&1
status=$?
elapsed=$SECONDS

verdict=$(grep -E '^(PASS|FAIL)  ' "$log" | tail -n 1)
if [ $status -eq 0 ] && [[ $verdict == PASS* ]] && ! grep -q '^FAIL  ' "$log"; then
  echo "$verdict ($elapsed s)"
  exit 0
fi

if [[ $verdict == FAIL* ]]; then
  echo "$verdict ($elapsed s)"
else
  echo "FAIL  sim_$name  no verdict, exit status $status after $elapsed s, see $log"
fi
exit 1
