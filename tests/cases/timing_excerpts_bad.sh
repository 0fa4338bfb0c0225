#!/bin/sh
# ============================================================================
# timing_excerpts_bad.sh : slice timing without a slack or derate line
# ============================================================================

# tests/cases/timing_excerpts_bad.sh OUT_DIR

set -u
out_dir=$1
signoff_root=${SIGNOFF_ROOT:-build/signoff}
source=$signoff_root/cpe_slice/timing
test -d "$source" || { echo "timing_excerpts_bad: $source is missing"; exit 1; }
test -d "$signoff_root/cpe_top" || { echo "timing_excerpts_bad: $signoff_root/cpe_top is missing"; exit 1; }
rm -rf "$out_dir/slack" "$out_dir/derate"

# clean copies, cpe_top linked to the real one
for case in slack derate; do
    for folder in func/SS func/FF shift/SS shift/FF; do
        mkdir -p "$out_dir/$case/cpe_slice/timing/$folder"
        for file in setup.rpt hold.rpt effective.sdc; do
            cp "$source/$folder/$file" "$out_dir/$case/cpe_slice/timing/$folder/" || exit 1
        done
    done
    ln -s "$(realpath "$signoff_root/cpe_top")" "$out_dir/$case/cpe_top"
done

# first slack line out
damaged_slack=$out_dir/slack/cpe_slice/timing/func/SS/setup.rpt
awk '!removed && /slack \(/ { removed = 1; next } { print }' "$source/func/SS/setup.rpt" > "$damaged_slack"
cmp -s "$source/func/SS/setup.rpt" "$damaged_slack" && { echo "timing_excerpts_bad: no slack line in $source/func/SS/setup.rpt"; exit 1; }

# derate lines out
damaged_derate=$out_dir/derate/cpe_slice/timing/shift/FF/effective.sdc
grep -v '^set_timing_derate' "$source/shift/FF/effective.sdc" > "$damaged_derate"
cmp -s "$source/shift/FF/effective.sdc" "$damaged_derate" && { echo "timing_excerpts_bad: no derate line in $source/shift/FF/effective.sdc"; exit 1; }

# Each run of flow/common/timing_excerpts.py must fail, name the damaged
# file and write no output.
status=0
for case in slack derate; do
    eval damaged=\$damaged_$case
    output=$out_dir/$case/timing_excerpts.txt
    rm -f "$output"
    message=$(SIGNOFF_ROOT=$out_dir/$case python3 flow/common/timing_excerpts.py "$output" 2>&1)
    result=$?
    echo "$message"
    if [ $result -eq 0 ] || [ -e "$output" ]; then
        echo "timing_excerpts_bad: FAIL $case, the script passed or wrote $output"
        status=1
    elif ! echo "$message" | grep -qF "$damaged"; then
        echo "timing_excerpts_bad: FAIL $case, the message does not name $damaged"
        status=1
    else
        echo "timing_excerpts_bad: $case failed as expected (exit $result)"
    fi
done
exit $status
