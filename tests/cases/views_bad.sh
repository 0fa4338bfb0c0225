#!/bin/sh
# ============================================================================
# views_bad.sh : slice views as write_timing_model alone wrote them
# ============================================================================

# tests/cases/views_bad.sh OUT_DIR
# tests/views/run.sh must fail its hold check out of the slices on the fast
# copy and its setup check into the slices on the slow copy.

set -u
out_dir=$1
fast_view=build/cpe_slice/cpe_slice.fast.lib
slow_view=build/cpe_slice/cpe_slice.slow.lib
slow_report=build/cpe_slice/reports/8_abstract_slow.constraints.rpt
for file in "$fast_view" "$slow_view" "$slow_report"; do
    test -s "$file" || { echo "views_bad: $file is missing"; exit 1; }
done
mkdir -p "$out_dir/fast" "$out_dir/slow"

# fast view without earliest arcs
awk '
    /^      timing\(\) \{$/ { group = $0 "\n"; inside = 1; marked = 0; next }
    inside {
        group = group $0 "\n"
        if ($0 ~ /sdf_cond : "1.b1";/) marked = 1
        if ($0 == "      }") { if (!marked) printf "%s", group; inside = 0 }
        next
    }
    { print }
' "$fast_view" > "$out_dir/fast/cpe_slice.fast.lib"
cmp -s "$fast_view" "$out_dir/fast/cpe_slice.fast.lib" && { echo "views_bad: $fast_view has no earliest arcs"; exit 1; }

# slow view with underated setup and hold
# The underated values of write_timing_model are taken from the abstract
# stage's report.
awk '
    FNR == NR { if (FNR > 1) underated[$1 " " $2 " " $3] = $4; next }
    match($0, /^    pin\("[^"]+"\)/) { pin = substr($0, 10, RLENGTH - 11) }
    /^        timing_type : setup_rising;/ { check = "setup" }
    /^        timing_type : hold_rising;/  { check = "hold" }
    /^        timing_type : / && !/_rising;/ { check = "" }
    check != "" && /^        (rise|fall)_constraint\(constraint_slew\) \{$/ {
        edge = substr($0, 9, 4)
        key = pin " " check " " edge
        if (!(key in underated)) { print "views_bad: no underated value for " key > "/dev/stderr"; exit 1 }
        print "        " edge "_constraint(scalar) {"
        print "          values(\"" underated[key] "\");"
        print "        }"
        replaced++
        skip = 3
        next
    }
    skip > 0 { skip--; next }
    { print }
    END { if (replaced == 0) { print "views_bad: no derated table in the slow view" > "/dev/stderr"; exit 1 } }
' "$slow_report" "$slow_view" > "$out_dir/slow/cpe_slice.slow.lib" || exit 1

echo "views_bad: $out_dir/fast/cpe_slice.fast.lib and $out_dir/slow/cpe_slice.slow.lib written"
