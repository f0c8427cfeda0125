#!/usr/bin/env bash
# Run each named make target as one check, keep going, and summarize
set -uo pipefail

passed=0
failed=0
failed_names=()
checks_dir=${CHECKS_DIR:-build/checks}
mkdir -p "$checks_dir"
begin=$(date +%s)

for target in "$@"; do
  log="${checks_dir}/${target}.log"
  start=$(date +%s)
  if make --no-print-directory "$target" >"$log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failed_names+=("$target")
  fi
  echo "check ${target}: ${status} ($(( $(date +%s) - start )) s, log ${log})"
  if [ "$status" = FAIL ]; then
    tail -n 40 "$log" | sed 's/^/  | /'
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed checks: ${failed_names[*]}"
fi
echo "all checks: $(( $(date +%s) - begin )) s"
echo "checks: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
