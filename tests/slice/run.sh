#!/bin/bash
# usage: tests/slice/run.sh [verilator|icarus]...   (default: both)
# SLICE_RTL names another copy of rtl/slice to test.
set -u
cd "$(dirname "$0")/../.."

slice_rtl=${SLICE_RTL:-rtl/slice}
build=build/slice_test
simulators=${*:-verilator icarus}
sources="$slice_rtl/*.sv rtl/lib/*.sv sim/models/*.sv tests/slice/kolda_slice_tb.sv"
status=0

mkdir -p $build

for simulator in $simulators; do
  log=$build/$simulator.log
  case $simulator in
    verilator)
      command -v verilator >/dev/null || { echo "FAIL verilator: not found"; status=1; continue; }
      rm -rf $build/verilator
      verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique \
        --top-module kolda_slice_tb --Mdir $build/verilator -o kolda_slice_tb \
        $sources >$log 2>&1 &&
      timeout 120 $build/verilator/kolda_slice_tb +verilator+rand+reset+2 >>$log 2>&1
      ;;
    icarus)
      command -v iverilog >/dev/null || { echo "FAIL icarus: not found"; status=1; continue; }
      iverilog -g2012 -s kolda_slice_tb -o $build/kolda_slice_tb.vvp $sources >$log 2>&1 &&
      timeout 300 vvp -n $build/kolda_slice_tb.vvp >>$log 2>&1
      ;;
    *)
      echo "FAIL $simulator: unknown simulator"
      status=1
      continue
      ;;
  esac

  # the last printed bench line decides
  verdict=$(grep -E "^BENCH (PASS|FAIL)" $log | tail -1)
  grep -E "^(reads checked|mismatch)" $log | head -6
  if [ "$verdict" = "BENCH PASS" ]; then
    echo "PASS $simulator ($log)"
  else
    echo "FAIL $simulator ($log)"
    status=1
  fi
done

exit $status
