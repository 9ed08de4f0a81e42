#!/usr/bin/env bash
# --dev times the placed databases with estimated wires and always fails

set -u
cd "$(dirname "$0")/.."

top_base=build/flow/kolda_lsu/results/asap7/kolda_lsu/${TOP_VARIANT:-eco_swap}
slice_base=build/flow/kolda_slice/results/asap7/kolda_slice/base
top_netlist=$top_base/6_final.v
top_spef=$top_base/6_final.spef
slice_netlist=$slice_base/6_final.v
slice_spef=$slice_base/6_final.spef
func_sdc=constraints/kolda_lsu.func.sdc
shift_sdc=constraints/kolda_lsu.shift.sdc
out=build/flat_timing/final
jobs=2
dev=0

given=()
while [ $# -gt 0 ]; do
    case $1 in
        --dev) dev=1 ;;
        --out) out=$2; shift ;;
        --jobs) jobs=$2; shift ;;
        --func-sdc) func_sdc=$2; shift ;;
        --shift-sdc) shift_sdc=$2; shift ;;
        --top-netlist) given+=("top_netlist=$2"); shift ;;
        --top-spef) given+=("top_spef=$2"); shift ;;
        --slice-netlist) given+=("slice_netlist=$2"); shift ;;
        --slice-spef) given+=("slice_spef=$2"); shift ;;
        *) echo "FAIL  unknown argument $1 (--dev, --out, --jobs, --func-sdc, --shift-sdc, --top-netlist, --top-spef, --slice-netlist, --slice-spef)"; exit 2 ;;
    esac
    shift
done

failures=0
verdict() {
    printf '%-5s %-12s %-28s %12s %10s  %s\n' "$@"
    if [ "$1" = FAIL ]; then failures=$((failures + 1)); fi
}

# tools
for tool in sta openroad make; do
    if ! command -v $tool >/dev/null; then
        verdict FAIL setup tool_$tool - - "not on PATH"
        exit 1
    fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$FLOW_HOME/platforms/asap7/config.mk" ]; then
    verdict FAIL setup platform - - "FLOW_HOME does not hold the ASAP7 platform"
    exit 1
fi
platform=$FLOW_HOME/platforms/asap7

# libraries
# The platform's own sets for the slow (WC) and fast (BC) corners, with the
# SLVT variants beside the LVT cells that the flow maps to.
platform_libs() {
    make -s -f - PLATFORM_DIR=$platform ASAP7_USE_VT="LVT SLVT" print <<EOF
include \$(PLATFORM_DIR)/config.mk
print:
	@echo \$($1_NLDM_LIB_FILES)
EOF
}
# The macros have a typical view only, read at both corners.
macro_libs="$platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_64x256.lib"
slow_libs="$(platform_libs WC) $macro_libs"
fast_libs="$(platform_libs BC) $macro_libs"
for lib in $slow_libs $fast_libs; do
    if [ ! -f "$lib" ]; then
        verdict FAIL setup liberty - - "missing $lib"
    fi
done

# development inputs
# The top's netlist comes from its tree database and the slice's from its
# own (the build's by default), each with parasitics estimated from placement.
# Physical-only cells are left out, as the flow leaves them out of 6_final.v.
if [ $dev = 1 ]; then
    dev_dir=build/flat_timing/dev
    mkdir -p $dev_dir
    dev_top_odb=${FLAT_DEV_TOP_ODB:-$top_base/4_cts.odb}
    dev_slice_odb=${FLAT_DEV_SLICE_ODB:-$slice_base/4_cts.odb}
    dev_slice_lib=${FLAT_DEV_SLICE_LIB:-views/kolda_slice/kolda_slice_slow.lib}
    cat > $dev_dir/write_netlist.tcl <<'EOF'
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_db $::env(FLAT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match CORE_WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]] || [string match CORE_SPACER* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(FLAT_OUT).v
estimate_parasitics -placement -spef_file $::env(FLAT_OUT).spef
EOF
    for level in kolda_lsu kolda_slice; do
        if [ $level = kolda_lsu ]; then odb=$dev_top_odb; libs="$slow_libs $dev_slice_lib"; else odb=$dev_slice_odb; libs=$slow_libs; fi
        if [ -s $dev_dir/$level.v ] && [ -s $dev_dir/$level.spef ] && [ $dev_dir/$level.v -nt "$odb" ]; then
            continue
        fi
        if [ ! -f "$odb" ]; then
            verdict FAIL dev ${level}_database - - "missing $odb"
            continue
        fi
        PLATFORM_DIR=$platform FLAT_LIBS="$libs" FLAT_ODB=$odb FLAT_OUT=$dev_dir/$level \
            openroad -no_init -exit $dev_dir/write_netlist.tcl > $dev_dir/$level.log 2>&1 \
            || verdict FAIL dev ${level}_netlist - - "openroad failed, see $dev_dir/$level.log"
    done
    top_netlist=$dev_dir/kolda_lsu.v
    top_spef=$dev_dir/kolda_lsu.spef
    slice_netlist=$dev_dir/kolda_slice.v
    slice_spef=$dev_dir/kolda_slice.spef
    if [ "$out" = build/flat_timing/final ]; then out=build/flat_timing/dev/run; fi
fi
for setting in "${given[@]}"; do
    declare "$setting"
done

# inputs
for file in "$top_netlist" "$top_spef" "$slice_netlist" "$slice_spef" "$func_sdc" "$shift_sdc"; do
    if [ ! -s "$file" ]; then
        verdict FAIL setup input - - "missing $file"
    fi
done
if [ $failures -gt 0 ]; then
    echo "FAIL  flat timing did not run: $failures input failures"
    exit 1
fi

# sessions, one a mode and corner
mkdir -p "$out"
run_session() {
    local mode=$1 corner=$2 sdc libs dir start
    if [ $mode = func ]; then sdc=$func_sdc; else sdc=$shift_sdc; fi
    if [ $corner = slow ]; then libs=$slow_libs; else libs=$fast_libs; fi
    dir=$out/${mode}_$corner
    rm -rf $dir
    mkdir -p $dir
    start=$(date +%s)
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$dir FLAT_LIBS="$libs" FLAT_SDC=$(realpath $sdc) \
    FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
    FLAT_SLICE_NETLIST=$slice_netlist FLAT_SLICE_SPEF=$slice_spef \
        timeout 3600 sta -no_init -exit scripts/flat_timing.tcl > $dir/sta.log 2>&1
    echo $? > $dir/status
    echo $(( $(date +%s) - start )) > $dir/seconds
}
sessions="func:slow func:fast shift:slow shift:fast"
running=0
for session in $sessions; do
    run_session ${session%:*} ${session#*:} &
    running=$((running + 1))
    if [ $running -ge $jobs ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# judgement
for session in $sessions; do
    mode=${session%:*}
    corner=${session#*:}
    name=$mode/$corner
    dir=$out/${mode}_$corner
    status=$(cat $dir/status 2>/dev/null || echo none)
    verdict $([ "$status" = 0 ] && echo PASS || echo FAIL) $name sta_exit "$status" 0 "$(cat $dir/seconds 2>/dev/null) s"
    if ! grep -q '^flat_timing: session complete$' $dir/sta.log; then
        verdict FAIL $name session_complete 0 1 "did not finish, see $dir/sta.log"
    fi

    # Two warnings are expected and counted apart: 1212 comes from the kit's
    # own Liberty (timing groups on output pins), and 1521 from the clock
    # gates' SE pins held at 0 in shift mode. Any other is a read fault.
    expected='^Warning 1212:|^Warning 1521: .* on pin .*/SE\.$'
    liberty=$(grep -c '^Warning 1212:' $dir/sta.log)
    gates=$(grep -cE '^Warning 1521: .* on pin .*/SE\.$' $dir/sta.log)
    others=$(grep -E '^(Warning|Error)' $dir/sta.log | grep -vcE "$expected")
    spef=$(grep -E '^(Warning|Error)' $dir/sta.log | grep -ic 'spef')
    verdict INFO $name liberty_warnings "$liberty" - "timing group from output port, in the kit's Liberty"
    verdict INFO $name gate_warnings "$gates" - "clock gates' SE held at 0 against the shift mode's 1"
    verdict $([ "$spef" = 0 ] && echo PASS || echo FAIL) $name spef_warnings "$spef" 0
    verdict $([ "$others" = 0 ] && echo PASS || echo FAIL) $name read_warnings "$others" 0 \
        "$(grep -E '^(Warning|Error)' $dir/sta.log | grep -vE "$expected" | head -1 | cut -c1-100)"

    if [ ! -s $dir/checks.txt ]; then
        verdict FAIL $name checks - - "no checks written"
        continue
    fi
    while read -r state check figure limit note; do
        case $state in
            PASS|FAIL|INFO) verdict $state $name $check "$figure" "$limit" "$note" ;;
            *) verdict FAIL $name unparsed - - "$state $check $figure $limit $note" ;;
        esac
    done < $dir/checks.txt
    for check in setup_wns setup_tns hold_wns hold_tns port_reference session_complete; do
        if ! grep -q " $check " $dir/checks.txt; then
            verdict FAIL $name $check - - "not reported"
        fi
    done
done

if [ $dev = 1 ]; then
    verdict FAIL dev development_mode - - "placed databases and estimated parasitics: incomplete, not a sign-off result"
fi
echo "flat timing: $failures failures; reports in $out"
[ $failures = 0 ]
