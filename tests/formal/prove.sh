#!/bin/bash
# Runs every task of mutants.sby in its own folder under the given build folder; exits 1 if any ends other than expected
set -u
out=$(realpath -m "${1:-build/formal}")
cd "$(dirname "$0")"
mkdir -p "$out"
status=0

for task in $(sed -n '/^\[tasks\]/,/^\[options\]/p' mutants.sby | grep '^[a-z]'); do
  start=$(date +%s)
  if sby -f -d "$out/$task" mutants.sby "$task" > "$out/$task.log" 2>&1; then
    result=$(grep -o 'DONE ([A-Z]*' "$out/$task.log" | tail -n 1 | cut -c7-)
    echo "$task: $result as expected, $(( $(date +%s) - start )) s"
  else
    echo "$task: failed, see $out/$task.log"
    status=1
  fi
done

exit $status
