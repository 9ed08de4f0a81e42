#!/bin/bash
# usage: tests/scan/run.sh LEVEL ODB|NETLIST [SLICE_ODB|SLICE_NETLIST]
# LEVEL is kolda_slice or kolda_lsu. A top-level run needs the slice as well,
# because chains 0 to 15 pass through the slice instances. SCAN_REPORT names
# the stitcher's log when it is not beside the database. Only the level's own
# report is read, since the slice numbers its chains 0 to 3. SCAN_BUILD names
# another work folder, so that two runs of one level can go side by side.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

level=${1:-}
design=${2:-}
slice_design=${3:-}
case $level in
  kolda_slice|kolda_lsu) ;;
  *) echo "usage: $0 kolda_slice|kolda_lsu ODB|NETLIST [SLICE_ODB|SLICE_NETLIST]"; exit 1 ;;
esac

build=${SCAN_BUILD:-$root/build/scan/$level}
rm -rf "$build"
mkdir -p "$build"
log=$build/scan.log

for tool in openroad python3 iverilog vvp; do
  command -v $tool >/dev/null || { echo "FAIL $level: $tool not found"; exit 1; }
done
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -d "$cells" ] || { echo "FAIL $level: no cell models in $cells"; exit 1; }

# netlist of a database, or the netlist itself
netlist_of() {
  local source=$1 target=$2
  case $source in
    *.odb)
      [ -f "$source" ] || { echo "FAIL $level: $source not found"; return 1; }
      printf 'read_db %s\nwrite_verilog %s\n' "$source" "$target" > "$build/write_netlist.tcl"
      openroad -no_init -exit "$build/write_netlist.tcl" >> "$log" 2>&1 &&
        [ -s "$target" ] || { echo "FAIL $level: openroad wrote no netlist of $source"; return 1; }
      ;;
    *.v)
      [ -f "$source" ] || { echo "FAIL $level: $source not found"; return 1; }
      cp "$source" "$target"
      ;;
    *)
      echo "FAIL $level: $source is neither a database nor a netlist"
      return 1
      ;;
  esac
}

# the stitcher reports its chains in the log of the step that ran it
reports_of() {
  local source=$1
  case $source in
    *.odb)
      local logs
      logs=$(dirname "$source" | sed 's|/results/|/logs/|')
      grep -l "scan: chain" "$logs"/*.log 2>/dev/null | grep -v '\.tmp\.log$'
      ;;
  esac
}

netlists="$build/$level.v"
netlist_of "$design" "$build/$level.v" || exit 1
reports=${SCAN_REPORT:-$(reports_of "$design")}
if [ $level = kolda_lsu ]; then
  [ -n "$slice_design" ] || { echo "FAIL $level: the slice database or netlist is needed"; exit 1; }
  netlist_of "$slice_design" "$build/kolda_slice.v" || exit 1
  netlists="$netlists $build/kolda_slice.v"
fi

report_options=""
for report in $reports; do
  report_options="$report_options --report $report"
done
[ -n "$report_options" ] || echo "note: no stitcher report found, chain lengths come from the netlist alone"

# The logic that only feeds the flops' functional inputs is left out of the
# simulation unless SCAN_FULL is set. Each flop still shifts as its own cell
# model does, which is where most of the run time goes.
simulated=$build/pruned.v
prune_options="--pruned $simulated"
if [ -n "${SCAN_FULL:-}" ]; then
  simulated=$netlists
  prune_options=""
fi

python3 "$root/tests/scan/scan_chains.py" $level "$build" $netlists $report_options $prune_options \
  --cells "$cells" --skip-cell ICGx1_ASAP7_75t_L | tee -a "$log"
trace_status=${PIPESTATUS[0]}

# the platform's cell models come with specify blocks that Icarus skips
if ! iverilog -g2012 -s kolda_scan_tb -o "$build/scan.vvp" "$build/kolda_scan_tb.sv" "$build/cells.v" \
    $simulated "$root"/sim/models/*.sv >> "$log" 2>&1; then
  grep -E "error" "$log" | head -10
  echo "FAIL $level: Icarus does not compile the netlist ($log)"
  exit 1
fi

timeout 1800 vvp -n "$build/scan.vvp" > "$build/shift.log" 2>&1
code=$?
grep -E "^(ERROR|chain )" "$build/shift.log" | head -40
verdict=$(grep -E "^SCAN (PASS|FAIL)" "$build/shift.log" | tail -1)

if [ $code -eq 0 ] && [ "$verdict" = "SCAN PASS" ] && [ "$trace_status" -eq 0 ]; then
  echo "PASS $level scan shift ($build/shift.log)"
  exit 0
fi
echo "FAIL $level scan shift: ${verdict:-no verdict, vvp exit $code}, trace status $trace_status ($build/shift.log)"
exit 1
