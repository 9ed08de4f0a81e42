#!/bin/sh
# usage: tests/regs/run.sh [rtl directory] [build name]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
out=$root/build/regs/${2:-bench}

rm -rf "$out"
mkdir -p "$out"
verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module kolda_reg_block_tb -Mdir "$out/obj" -o kolda_reg_block_tb \
  "$rtl/lib/kolda_sync.sv" \
  "$rtl/spine/kolda_reg_counter.sv" \
  "$rtl/spine/kolda_reg_core.sv" \
  "$rtl/spine/kolda_reg_handshake.sv" \
  "$rtl/spine/kolda_reg_status.sv" \
  "$rtl/spine/kolda_ahb_slave.sv" \
  "$rtl/spine/kolda_reg_block.sv" \
  "$root/tests/regs/kolda_reg_block_tb.sv" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "BUILD FAIL"
  exit 1
}

status=0
for run in "+clk_half_ps=588 +phase_ps=0 +seed=1" \
           "+clk_half_ps=588 +phase_ps=411 +seed=2" \
           "+clk_half_ps=588 +phase_ps=1003 +seed=3" \
           "+clk_half_ps=500 +phase_ps=77 +seed=4" \
           "+clk_half_ps=650 +phase_ps=250 +seed=5"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  "$out/obj/kolda_reg_block_tb" $run > "$out/$name.log" 2>&1 || true
  result=$(grep -E "^BENCH" "$out/$name.log" | tail -1)
  echo "$run: ${result:-no result}"
  grep -E "sweep|wait states|^ERROR" "$out/$name.log" | head -5
  [ "$result" = "BENCH PASS" ] || status=1
done
exit $status
