#!/bin/sh
# ============================================================================
# run.sh : latency test against the RTL
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${LATENCY_BUILD:-$root/build/latency}

mkdir -p "$work"
cd "$work"

verilator --binary --timing -Wno-fatal -j 4 --top-module cpe_latency_tb \
    "$root/tests/latency/cpe_latency_tb.sv" "$root"/rtl/*.v "$root"/rtl/macros/*.v \
    -o cpe_latency_tb > build.log 2>&1 || { tail -20 build.log; exit 1; }

./obj_dir/cpe_latency_tb "$@" | tee run.log | grep "^LATENCY"

# a missing verdict is a failure
grep -q "^LATENCY PASS$" run.log
! grep -q "^LATENCY \(ERROR\|FAIL\)" run.log
