#!/bin/bash
# usage: tests/scan/run.sh LEVEL ODB|NETLIST [SLICE_ODB|SLICE_NETLIST]
# LEVEL is kolda_slice or kolda_lsu. A top-level run needs the slice as well,
# because chains 0 to 15 pass through the slice instances. SCAN_REPORT names
# the stitcher's log when it is not beside the database. Only the level's own
# report is read, since the slice numbers its chains 0 to 3. SCAN_BUILD names
# another work folder, so that two runs of one level can go side by side.
# SCAN_MODULE names the top module of a netlist whose module is not LEVEL.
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

# The chains are shared out among SCAN_GROUPS simulations (4 by default),
# each of a netlist less the other chains' flops and the logic that only
# feeds the flops' functional inputs. SCAN_FULL simulates the whole netlist
# in one run instead.
groups=${SCAN_GROUPS:-4}
group_options="--groups $groups"
if [ -n "${SCAN_FULL:-}" ]; then
  group_options=""
fi

python3 "$root/tests/scan/scan_chains.py" $level "$build" $netlists $report_options $group_options \
  --module "${SCAN_MODULE:-$level}" \
  --cells "$cells" --skip-cell ICGx1_ASAP7_75t_L | tee -a "$log"
trace_status=${PIPESTATUS[0]}

if [ -n "${SCAN_FULL:-}" ]; then
  cp "$build/kolda_scan_tb.sv" "$build/full_tb.sv"
  cat $netlists > "$build/full.v"
  runs=full
else
  runs=$(cd "$build" && ls group*_tb.sv 2>/dev/null | sed 's/_tb\.sv$//')
fi
[ -n "$runs" ] || { echo "FAIL $level: no testbench was written ($log)"; exit 1; }

# one simulation
shift_run() {
  local run=$1
  iverilog -g2012 -s kolda_scan_tb -o "$build/$run.vvp" "$build/${run}_tb.sv" "$build/cells.v" \
      "$build/$run.v" "$root"/sim/models/*.sv > "$build/$run.compile.log" 2>&1 || {
    echo "COMPILE FAIL" > "$build/$run.shift.log"
    return
  }
  timeout 1800 vvp -n "$build/$run.vvp" > "$build/$run.shift.log" 2>&1
  echo "vvp exit $?" >> "$build/$run.shift.log"
}

for run in $runs; do
  shift_run $run &
done
wait

status=$trace_status
for run in $runs; do
  shift_log=$build/$run.shift.log
  grep -E "^(ERROR|chain )" "$shift_log" | head -40
  verdict=$(grep -E "^SCAN (PASS|FAIL)" "$shift_log" | tail -1)
  code=$(sed -n 's/^vvp exit //p' "$shift_log")
  if grep -q "^COMPILE FAIL" "$shift_log"; then
    grep -E "error" "$build/$run.compile.log" | head -10
    echo "FAIL $level: Icarus does not compile $run ($build/$run.compile.log)"
    status=1
  elif [ "$code" != 0 ] || [ "$verdict" != "SCAN PASS" ]; then
    echo "FAIL $level $run: ${verdict:-no verdict}, vvp exit ${code:-none} ($shift_log)"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS $level scan shift ($build)"
  exit 0
fi
echo "FAIL $level scan shift: trace status $trace_status ($build)"
exit 1
