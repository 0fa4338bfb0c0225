#!/bin/bash
# ============================================================================
# flat_timing_bad.sh : slice views for flat timing with nets unannotated
# ============================================================================

# tests/cases/flat_timing_bad.sh SLICE_DIR STAGE OUT_DIR
# checks/flat_timing.tcl must fail its annotation item on these views.

set -eu
slice_dir=$1
stage=$2
out_dir=$3

mkdir -p "$out_dir"
ln -sf "$(realpath "$slice_dir/$stage.v")" "$out_dir/$stage.v"
# first 100 nets out of each SPEF
for corner in slow fast; do
    awk '/^\*D_NET/ { count++; dropping = (count <= 100) }
         !dropping  { print }
         /^\*END/   { dropping = 0 }' "$slice_dir/$stage.$corner.spef" > "$out_dir/$stage.$corner.spef"
done
