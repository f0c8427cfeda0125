#!/bin/bash
# Bench tests of the port mends on a part's sources without the mends: a copy
# with PATCHES applied, in which every test named must fail.
# Usage: tests_before.sh OUTPUT_FOLDER DESIGN_JSON "PATCHES" "TESTS"
set -u
out=${1:?usage: tests_before.sh OUTPUT_FOLDER DESIGN_JSON PATCHES TESTS}
design=$2
patches=$3
tests=$4
status=0

rm -rf "$out" && mkdir -p "$out/src"
cp -r rtl model tb "$out/src/"
for patch in $patches; do
  patch -s -p1 -d "$out/src" < "$patch" || { echo "tests-before FAIL: $patch does not apply"; exit 1; }
done

# File list in the design's order, moved to the copy
python3 - "$design" "$out/src" > "$out/bench.f" <<'PY' || { echo "tests-before FAIL: no file list from $design"; exit 1; }
import json, re, sys
design = json.load(open(sys.argv[1]))
move = lambda path: re.sub(r'^build/[^/]+/src', sys.argv[2], path)
bench = [move(path) for path in design["bench"]["files"]]
print("\n".join(bench[:1] + [move(path) for path in design["files"]] + bench[1:]))
PY

for test in $tests; do
  log="$out/$test.log"
  make --no-print-directory listed-bench BENCH_LIST="$out/bench.f" BENCH_TOP=shingle_tb BENCH_PLUSARGS="+test=$test" \
    > "$log" 2>&1
  first=$(grep -m 1 "^ERROR $test" "$log")
  if grep -q "^BENCH FAIL" "$log" && [ -n "$first" ]; then
    echo "PASS  $test fails without the mends: ${first:0:160}"
  elif grep -q "^BENCH PASS" "$log"; then
    echo "FAIL  $test passes without the mends"
    status=1
  else
    echo "FAIL  $test did not run, see $log"
    tail -n 5 "$log"
    status=1
  fi
done
exit $status
