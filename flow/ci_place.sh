#!/usr/bin/env bash
# The slice from a clean build through placement, then the checks that CI
# holds it to. Exits non-zero on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro, an open supply or a floorplan fault.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK_ROOT:-$root/build/flow/ci}
build=$work/kolda_slice
logs=$build/ci
start=$(date +%s)

# --reuse runs the checks again on the last placement; KOLDA_SDC in the
# environment names other constraints for them
if [ "${1:-}" != "--reuse" ]; then
    rm -rf "$build"
    mkdir -p "$logs"
    make -C "$root" -f flow/Makefile WORK_ROOT="$work" slice-place > "$logs/place.log" 2>&1 || {
        tail -40 "$logs/place.log"
        echo "ci_place: the slice flow failed, see $logs/place.log"
        exit 1
    }
fi

make -C "$root" -f flow/Makefile WORK_ROOT="$work" ${KOLDA_SDC:+KOLDA_SDC="$KOLDA_SDC"} \
    slice-ci-checks > "$logs/checks.log" 2>&1 || {
    tail -40 "$logs/checks.log"
    echo "ci_place: the checks could not run, see $logs/checks.log"
    exit 1
}
failed=0
grep '^CHECK' "$logs/checks.log"
if grep -q '^CHECK FAIL' "$logs/checks.log"; then
    failed=1
fi
if ! grep -q '^CHECK PASS grid VSS' "$logs/checks.log"; then
    echo "ci_place: the checks stopped early"
    failed=1
fi
sdc_warnings=$(sed -n '/^SDC BEGIN/,/^SDC END/p' "$logs/checks.log" | grep -E '\[(WARNING|ERROR) STA' || true)
if [ -n "$sdc_warnings" ]; then
    echo "$sdc_warnings"
    echo "CHECK FAIL sdc: a constraint matches nothing"
    failed=1
else
    echo "CHECK PASS sdc: every constraint matches"
fi

openroad -python -exit "$root/scripts/check_floorplan.py" kolda_slice \
    "$build/results/asap7/kolda_slice/base/3_place.odb" > "$logs/floorplan.log" 2>&1 || failed=1
grep -E '^(PASS|FAIL|floorplan:)' "$logs/floorplan.log" || failed=1

echo "ci_place: $(( $(date +%s) - start )) s"
exit $failed
