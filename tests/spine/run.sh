#!/bin/bash
# usage: tests/spine/run.sh [TEST]...   (default: every test)
# MISS_LINES sets the CAM size (default 16).
set -u
cd "$(dirname "$0")/../.."

miss_lines=${MISS_LINES:-16}
build=build/spine_test_$miss_lines
tests=${*:-latency stream random setfull full invalidate reset}
sources="rtl/spine/*.sv rtl/slice/*.sv rtl/lib/*.sv sim/models/*.sv tests/spine/kolda_spine_tb.sv"
status=0

command -v verilator >/dev/null || { echo "FAIL verilator: not found"; exit 1; }
mkdir -p $build
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  -GMISS_LINES=$miss_lines --top-module kolda_spine_tb --Mdir $build/verilator -o kolda_spine_tb \
  $sources >$build/build.log 2>&1 || { echo "FAIL build ($build/build.log)"; exit 1; }

for test in $tests; do
  log=$build/$test.log
  timeout 300 $build/verilator/kolda_spine_tb +test=$test +verilator+rand+reset+2 >$log 2>&1
  grep -E "^(FIGURE|stream|reset:|requests)" $log
  verdict=$(grep -E "^BENCH (PASS|FAIL)" $log | tail -1)
  if [ "$verdict" = "BENCH PASS" ]; then
    echo "PASS $test"
  else
    grep -E "^ERROR" $log | head -5
    echo "FAIL $test ($log)"
    status=1
  fi
done

exit $status
