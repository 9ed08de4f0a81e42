#!/bin/sh
# usage: tb/run.sh [RUN...]   (no argument runs all eleven)
# KOLDA_TB_RTL may name other RTL files in place of the repository's.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${KOLDA_TB_OUT:-build/tb}
mkdir -p "$out"

if [ -n "$KOLDA_TB_RTL" ]; then
  rtl=$KOLDA_TB_RTL
else
  rtl=$(ls rtl/lib/*.sv rtl/slice/*.sv rtl/spine/*.sv sim/models/*.sv 2>/dev/null | tr '\n' ' ')
fi
if [ -z "$rtl" ]; then
  echo "tb/run.sh: no RTL found under rtl/" >&2
  exit 1
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module kolda_tb \
  -Mdir "$out/obj" -o kolda_tb $rtl tb/kolda_tb.sv > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log" >&2
  exit 1
}

runs=${*:-"workload latency misses set_full outstanding core_reset fabric_reset registers invalidate reset_phases vectors"}
status=0
for run in $runs; do
  log="$out/$run.log"
  start=$(date +%s.%N)
  "$out/obj/kolda_tb" "+test=$run" ${KOLDA_TB_ARGS:-} +period_ns=1.176 > "$log" 2>&1 || true
  stop=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -1)
  seconds=$(echo "$stop - $start" | bc)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $run (${seconds} s)"
  else
    echo "FAIL $run (${seconds} s): see $log"
    status=1
  fi
  grep '^FIGURE' "$log" || true
done
exit $status
