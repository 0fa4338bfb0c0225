#!/bin/bash
# ============================================================================
# check_floorplan.sh : floorplan and scan check of a placed level
# ============================================================================

# tests/check_floorplan.sh LEVEL             checks build/LEVEL/4_place.odb
# tests/check_floorplan.sh cpe_slice --bad   checks a faulted copy

set -u
cd "$(dirname "$0")/.."

level=${1:?usage: tests/check_floorplan.sh LEVEL [--bad]}
mode=${2:-}

check() {
    CHECK_LEVEL=$level CHECK_DB=$1 openroad -no_init -no_splash -exit tests/check_floorplan.tcl 2>&1 \
        | grep -v '^\[INFO'
    return "${PIPESTATUS[0]}"
}

if [ "$mode" != "--bad" ]; then
    check "build/$level/4_place.odb"
    exit $?
fi

# faulted copy
faulted=build/$level/check_floorplan_bad/4_place.odb
log=build/$level/check_floorplan_bad/check.log
mkdir -p "$(dirname "$faulted")"
rm -f "$faulted"
FAULT_DB=$faulted openroad -no_init -no_splash -exit tests/cases/floorplan_bad.tcl > "$log.make" 2>&1
if [ ! -f "$faulted" ]; then
    echo "check_floorplan: the faulted database was not written"
    tail -n 20 "$log.make"
    exit 1
fi

check "$faulted" > "$log"
status=$?
cat "$log"
if [ "$status" -eq 0 ]; then
    echo "check_floorplan: the faulted database passed"
    exit 1
fi
for item in pin_sides routing_layers macro_orientation keep_outs scan_flops; do
    if ! grep -q "^FAIL  $item " "$log"; then
        echo "check_floorplan: fault not caught: $item"
        exit 1
    fi
done
echo "check_floorplan: every fault was rejected"
