#!/bin/bash
# usage: tests/eco/run.sh
# The ECO's slew steps read names from report_check_types; a small netlist
# with bracketed cell names, a slice instance and a bus port is read and every
# reported violator must be found by name, with the driver of its net.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${ECO_TEST_BUILD:-$root/build/tests/eco}
kit=${FLOW_HOME:-}/platforms/asap7

command -v openroad >/dev/null || { echo "FAIL eco: openroad not found"; exit 1; }
for file in "$kit/lef/asap7_tech_1x_201209.lef" "$kit/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
    "$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" \
    "$root/views/kolda_slice/kolda_slice.lef" "$root/views/kolda_slice/kolda_slice_slow.lib"; do
  [ -f "$file" ] || { echo "FAIL eco: $file not found"; exit 1; }
done
rm -rf "$build"
mkdir -p "$build"

cat > "$build/link.tcl" <<TCL
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $root/views/kolda_slice/kolda_slice.lef
read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $root/views/kolda_slice/kolda_slice_slow.lib
read_verilog $root/tests/cases/eco_slew_names.v
link_design eco_slew_names
write_db $build/eco_slew_names.odb
TCL
openroad -no_init -exit "$build/link.tcl" > "$build/link.log" 2>&1 && [ -s "$build/eco_slew_names.odb" ] ||
  { tail -5 "$build/link.log"; echo "FAIL eco: no database of tests/cases/eco_slew_names.v"; exit 1; }

KOLDA_ROOT=$root KOLDA_TEST_DB=$build/eco_slew_names.odb \
  KOLDA_CELL_LIB=$kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  openroad -no_init -exit "$root/tests/eco/slew_names.tcl" > "$build/slew_names.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|[0-9]+ passed|Error)' "$build/slew_names.log"
if [ $status -ne 0 ] || ! grep -q '^[0-9]* passed, 0 failed$' "$build/slew_names.log"; then
  echo "FAIL eco: slew names (log $build/slew_names.log)"
  exit 1
fi
echo "PASS eco: slew names"
