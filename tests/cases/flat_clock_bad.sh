#!/bin/bash
# ============================================================================
# flat_clock_bad.sh : top netlist with one register clocked from the port
# ============================================================================

# tests/cases/flat_clock_bad.sh TOP_DIR STAGE OUT_DIR
# The first clk register of the top's netlist takes its clock straight
# from the clk port, ahead of the whole tree. checks/flat_timing.tcl with
# FLAT_CHECK=clock must fail its clk_skew item and name that register as
# the earliest. The SPEF files are the top's own.

set -eu
top_dir=$1
stage=$2
out_dir=$3

mkdir -p "$out_dir"
for corner in slow fast; do
    ln -sf "$(realpath "$top_dir/$stage.$corner.spef")" "$out_dir/$stage.$corner.spef"
done
awk -v out="$out_dir/register.txt" '
    !done && /^ *SDFH[^ ]* .*\(\.CLK\(clknet_[^)]*clk_regs\)/ {
        name = $2
        sub(/^\\/, "", name)
        sub(/\(\.CLK\([^)]*\)/, "(.CLK(clk)")
        print name > out
        done = 1
    }
    { print }
    END { if (!done) exit 1 }' "$top_dir/$stage.v" > "$out_dir/$stage.v"
echo "flat_clock_bad_register $(cat "$out_dir/register.txt")"
