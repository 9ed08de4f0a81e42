#!/bin/bash
# usage: tests/four_state/run.sh [rtl directory]
# The directory replaces rtl/ in the design descriptions' file lists.
set -u
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
build=${FOUR_STATE_BUILD:-build/four_state}
status=0

mkdir -p $build

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
  echo "FAIL icarus: iverilog or vvp not found"
  exit 1
fi

# source files of a level, as its design description lists them
design_files() {
  python3 - "$1" "$rtl" <<'PYTHON'
import glob, json, sys
description, rtl = sys.argv[1], sys.argv[2]
for pattern in json.load(open(description))["files"]:
    if pattern.startswith("rtl/"):
        pattern = rtl + pattern[3:]
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit("no file matches " + pattern)
    print("\n".join(matches))
PYTHON
}

# An unknown clock-gate enable is simulated both ways: the platform's gate
# model passes it as an unknown clock, which Icarus takes as an edge, and the
# closed model gives no pulse. A register that only an unknown edge clears
# fails the second.
gate_models() {
  if [ "$1" = open ]; then
    ls sim/models/*.sv
  else
    ls sim/models/*.sv | grep -v '/ICGx1_ASAP7_75t_L\.sv$'
    echo tests/four_state/clock_gate_closed.sv
  fi
}

for level in kolda_lsu kolda_slice; do
  for gate in open closed; do
    name=$level.$gate
    log=$build/$name.log
    bench=${level}_four_state_tb

    if ! sources=$(design_files designs/$level.json); then
      echo "FAIL $name: file list of designs/$level.json"
      status=1
      continue
    fi
    if ! models=$(gate_models $gate) || [ -z "$models" ]; then
      echo "FAIL $name: no models under sim/models"
      status=1
      continue
    fi

    # Icarus reports every constant select in an always_comb block with
    # "sorry"; it only widens the block's sensitivity, so it is left out here.
    if ! iverilog -g2012 -s $bench -o $build/$name.vvp \
        $sources $models tests/four_state/$bench.sv >$log 2>&1; then
      grep -v "sorry: constant selects" $log | head -20
      echo "FAIL $name: Icarus does not compile the RTL ($log)"
      status=1
      continue
    fi

    timeout 300 vvp -n $build/$name.vvp >>$log 2>&1
    code=$?

    grep -E "^(ERROR|clk cycles|cycles|req_ready first|fill credits|hclk cycles)" $log | head -20
    verdict=$(grep -E "^FOUR_STATE (PASS|FAIL)" $log | tail -1)
    if [ $code -eq 0 ] && [ "$verdict" = "FOUR_STATE PASS" ]; then
      echo "PASS $name ($log)"
    else
      echo "FAIL $name: ${verdict:-no verdict, vvp exit $code} ($log)"
      status=1
    fi
  done
done

exit $status
