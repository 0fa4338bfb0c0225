#!/bin/bash
# ============================================================================
# views_link_bad.sh : faulted slice Liberty and top SDC for views_link
# ============================================================================

# tests/cases/views_link_bad.sh OUT_DIR
# checks/views_link.tcl must fail its pins item on the Liberty copy and its
# sdc item on the SDC copy, naming the fault.

set -u
out_dir=$1
slice_lib=build/cpe_slice/cpe_slice.slow.lib
top_sdc=build/cpe_top/7_final.sdc
for file in "$slice_lib" "$top_sdc"; do
    test -s "$file" || { echo "views_link_bad: $file is missing"; exit 1; }
done
mkdir -p "$out_dir"

# slice Liberty without bc_commit
awk '
    dropping == 0 && /^ *pin\("bc_commit"\) *\{/ { dropping = 1; depth = 0 }
    dropping == 1 {
        depth += gsub(/\{/, "{") - gsub(/\}/, "}")
        if (depth <= 0) dropping = 2
        next
    }
    { print }
' "$slice_lib" > "$out_dir/cpe_slice.slow.lib"
if cmp -s "$slice_lib" "$out_dir/cpe_slice.slow.lib" || grep -q 'pin("bc_commit")' "$out_dir/cpe_slice.slow.lib"; then
    echo "views_link_bad: bc_commit not removed from $slice_lib"
    exit 1
fi

# SDC with a port past the end of curve_data
cp "$top_sdc" "$out_dir/7_final.sdc"
echo 'set_input_delay 320.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {curve_data[64]}]' >> "$out_dir/7_final.sdc"

# each copy against the check
status=0
run_case() {
    local name=$1 item=$2 fault=$3
    shift 3
    env CHECK_CORNER=slow CHECK_REPORT="$out_dir/$name.rpt" "$@" \
        openroad -threads 2 -no_init -no_splash -exit checks/views_link.tcl > "$out_dir/$name.log" 2>&1 \
        && { echo "views_link_bad: $name passed its faulted input"; status=1; }
    grep -q "^FAIL  $item " "$out_dir/$name.log" \
        || { echo "views_link_bad: $name did not fail $item"; status=1; }
    grep -qF "$fault" "$out_dir/$name.rpt" \
        || { echo "views_link_bad: $name did not name $fault"; status=1; }
    grep -E '^(FAIL|      )' "$out_dir/$name.log" | grep -v '^      counts '
}
run_case liberty pins 'cpe_slice/bc_commit, not in Liberty' CHECK_SLICE_LIB="$out_dir/cpe_slice.slow.lib"
run_case sdc sdc "port 'curve_data[64]' not found" CHECK_SDC="$out_dir/7_final.sdc"
exit $status
