#!/bin/bash
# Synthesizes kolda_lsu with the slices and macros as black boxes, counts the
# spine's cells, buffers the netlist in OpenROAD and times it at the SS corner
# without wires.
# usage: tests/spine/synth.sh [MISS_LINES]
set -eu
cd "$(dirname "$0")/../.."

miss_lines=${1:-16}
build=build/spine_rtl/synth_$miss_lines
platform=$FLOW_HOME/platforms/asap7
nldm=$platform/lib/NLDM
mkdir -p $build/lib

for kind in AO OA SIMPLE INVBUF; do
  for file in $nldm/asap7sc7p5t_${kind}_LVT_SS_nldm_*.lib.gz; do
    zcat $file > $build/lib/$(basename $file .gz)
  done
done
cp $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $build/lib/
cells="$(echo $build/lib/asap7sc7p5t_*.lib)"
macros="$nldm/fakeram7_64x256.lib $nldm/fakeregfile_128x64.lib"

# the flow's list of cells not to use
dont_use=$(grep -ho "cell *( *[A-Za-z0-9_]*" $cells | sed 's/cell *( *//' \
  | grep -E "x1p|xp|^SDF|^ICG|^DFFHQx4" | sed 's/^/-dont_use /' | tr '\n' ' ')

# the slice stays a black box with its ports
{
  echo "(* blackbox *)"
  sed -n '/^module kolda_slice (/,/^);/p' rtl/slice/kolda_slice.sv
  echo "endmodule"
} > $build/kolda_slice_box.sv

cat > $build/synth.ys <<YOSYS
$(for lib in $cells $macros; do echo "read_liberty -lib $lib"; done)
read_slang --top kolda_lsu -G MISS_LINES=$miss_lines $(echo rtl/spine/*.sv) rtl/lib/kolda_clock_gate.sv rtl/lib/kolda_reset_sync.sv rtl/lib/kolda_sync.sv rtl/lib/kolda_tag_ram.sv rtl/lib/kolda_group_ram.sv $build/kolda_slice_box.sv
hierarchy -top kolda_lsu
synth -top kolda_lsu -flatten
dfflibmap $(for lib in $cells; do echo -n "-liberty $lib "; done) -dont_use DFFHQx4_ASAP7_75t_L
abc -D 1176 $(for lib in $cells; do echo -n "-liberty $lib "; done) $dont_use
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o $build/stat.txt stat $(for lib in $cells $macros; do echo -n "-liberty $lib "; done)
delete t:kolda_slice
autoname
write_verilog -noattr $build/kolda_lsu.v
YOSYS

yosys -q -l $build/yosys.log -s $build/synth.ys >/dev/null
grep -E "cells$|Chip area" $build/stat.txt | head -3
grep -E "DFF|ICG" $build/stat.txt

cat > $build/timing.tcl <<OPENROAD
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_128x64.lef
$(for lib in $cells $macros; do echo "read_liberty $lib"; done)
read_verilog $build/kolda_lsu.v
link_design kolda_lsu

# every cell at one point, so that the resizer can buffer without wires
initialize_floorplan -die_area {0 0 600 600} -core_area {20 20 580 580} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5 -random
foreach inst [[ord::get_db_block] getInsts] {
  \$inst setLocation 300000 300000
  \$inst setPlacementStatus PLACED
}

create_clock -name clk -period 1176 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_groups -asynchronous -group clk -group hclk
set_clock_uncertainty 35 [get_clocks clk]
set_input_delay 530 -clock clk [get_ports {req_valid req_addr* req_mask* req_warp* req_reg* req_size*}]
set_input_delay 640 -clock clk [get_ports {miss_ready fill_valid fill_id* fill_beat* fill_data*}]
set_output_delay 590 -clock clk [get_ports {wb_* req_ready}]
set_output_delay 640 -clock clk [get_ports {miss_valid miss_addr* miss_id* fill_credit}]
set_load 3 [all_outputs]
set_max_fanout 16 [current_design]
set_dont_use {$(echo $dont_use | sed 's/-dont_use //g')}
estimate_parasitics -placement
repair_design
report_design_area
report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -format end
foreach stage {g_head entry_mask co_mask co_line co_valid plru u_line_cam u_group_store u_replay_engine g_command u_writeback u_fill_buffer u_miss_queue u_overflow_buffer} {
  set pins [get_pins -quiet "*\${stage}*/D"]
  if {[llength \$pins] > 0} {
    puts "STAGE \$stage"
    report_checks -path_delay max -to \$pins -fields {fanout} -digits 1
  }
}
puts "STAGE tag_write"
report_checks -path_delay max -to [get_pins g_tag*/w*_in*] -fields {fanout} -digits 1
puts "STAGE group_ram"
report_checks -path_delay max -to [get_pins u_group_ram*/*_in*] -fields {fanout} -digits 1
report_wns
report_tns
OPENROAD
openroad -no_init -exit $build/timing.tcl > $build/timing.txt 2>&1 || true
grep -q "^wns" $build/timing.txt || { echo "FAIL timing ($build/timing.txt)"; exit 1; }
grep -E "^(wns|tns)|Design area|Inserted" $build/timing.txt

# With every cell at one point the resizer builds chains of slew buffers
# where a tree would stand, so each group's slack is also given without them.
python3 - $build/timing.txt <<'PYTHON'
import re
import sys

stage = None
chain = 0.0
for line in open(sys.argv[1]):
    if line.startswith("STAGE"):
        stage = line.split()[1]
        chain = 0.0
        continue
    step = re.match(r"\s*\d*\s+(-?[\d.]+)\s+-?[\d.]+ [v^] (\S+) \(", line)
    if step and stage and "load_slew" in step.group(2):
        chain += float(step.group(1))
    if "slack" in line and stage:
        slack = float(line.split()[0])
        print(f"{stage:18s} slack {slack:8.1f} ps, {slack + chain:8.1f} ps without slew chains")
        stage = None
PYTHON
