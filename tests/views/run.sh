#!/bin/sh
# ============================================================================
# run.sh : top hold and setup through the slice views
# ============================================================================

# tests/views/run.sh FAST_VIEW SLOW_VIEW   (after make views and make flat-timing)

set -u
fast_view=$1
slow_view=$2
reference_view=${REFERENCE_VIEW:-}
flat_log=${FLAT_LOG:-build/cpe_top/reports/flat_func_fast.rpt}
flat_slow_log=${FLAT_SLOW_LOG:-build/cpe_top/reports/flat_func_slow.rpt}
report_dir=${REPORT_DIR:-build/cpe_top/reports/views}
mkdir -p "$report_dir"

# reference view without earliest arcs
# The earliest arcs are the timing groups that sdf_cond marks.
if [ -z "$reference_view" ]; then
    test -s "$slow_view" || { echo "views: $slow_view is missing"; exit 1; }
    reference_view=$report_dir/latest_only.slow.lib
    awk '
        /^      timing\(\) \{$/ { group = $0 "\n"; inside = 1; marked = 0; next }
        inside {
            group = group $0 "\n"
            if ($0 ~ /sdf_cond : "1.b1";/) marked = 1
            if ($0 == "      }") { if (!marked) printf "%s", group; inside = 0 }
            next
        }
        { print }
    ' "$slow_view" > "$reference_view"
    cmp -s "$reference_view" "$slow_view" && { echo "views: $slow_view has no earliest arcs"; exit 1; }
fi

for file in "$fast_view" "$slow_view" "$reference_view" "$flat_log" "$flat_slow_log"; do
    test -s "$file" || { echo "views: $file is missing"; exit 1; }
done

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

session() {
    name=$1
    VIEW_CORNER=$2 VIEW_LIB=$3 timeout 900 \
        sta -no_init -no_splash -threads 2 -exit tests/views/view_timing.tcl \
        > "$report_dir/$name.rpt" 2>&1 || { echo "views: session $name failed"; exit 1; }
    result=$(grep '^RESULT' "$report_dir/$name.rpt")
    test -n "$result" || { echo "views: session $name gave no figures"; exit 1; }
    echo "$result"
}

figure() {
    echo "$1" | awk -v key="$2" '{ for (i = 1; i < NF; i++) if ($i == key) print $(i + 1) }'
}

hold=$(session hold_fast fast "$fast_view") || { echo "$hold"; exit 1; }
setup=$(session setup_slow slow "$slow_view") || { echo "$setup"; exit 1; }
reference=$(session setup_slow_reference slow "$reference_view") || { echo "$reference"; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Paths through the views must come within 5 ps of flat timing
# (slice_wns and entry_wns of checks/flat_timing.tcl), and setup at SS
# within 1 ps of the reference view's.
flat_figure() {
    value=$(awk -v key="$2" '$1 == key { print $2 }' "$1")
    case $value in
        -[0-9]*.[0-9]*|[0-9]*.[0-9]*) echo "$value" ;;
        *) echo "views: no $2 figure in $1" >&2; return 1 ;;
    esac
}

flat_worst=$(flat_figure "$flat_log" slice_wns) || exit 1
flat_entry_hold=$(flat_figure "$flat_log" entry_wns) || exit 1
flat_entry_setup=$(flat_figure "$flat_slow_log" entry_wns) || exit 1

hold_worst=$(figure "$hold" slice_worst)
hold_failing=$(figure "$hold" slice_failing)
hold_skid=$(figure "$hold" skid_worst)
hold_entry=$(figure "$hold" entry_worst)
setup_entry=$(figure "$setup" entry_worst)
setup_worst=$(figure "$setup" skid_worst)
setup_slice=$(figure "$setup" slice_worst)
setup_design=$(figure "$setup" design_worst)
reference_worst=$(figure "$reference" skid_worst)
reference_slice=$(figure "$reference" slice_worst)
reference_design=$(figure "$reference" design_worst)

status=0
check() {
    label=$1
    measured=$2
    expected=$3
    tolerance=$4
    verdict=$(awk -v a="$measured" -v b="$expected" -v t="$tolerance" \
        'BEGIN { d = a - b; if (d < 0) d = -d; print (a != "" && d <= t) ? "pass" : "FAIL" }')
    printf '%-4s %-34s %9s ps against %9s ps (within %s ps)\n' \
        "$verdict" "$label" "$measured" "$expected" "$tolerance"
    test "$verdict" = pass || status=1
}

check "hold at FF, out of the slices"   "$hold_worst"   "$flat_worst"       5
check "hold at FF, into the slices"     "$hold_entry"   "$flat_entry_hold"  5
check "setup at SS, into the slices"    "$setup_entry"  "$flat_entry_setup" 5
check "setup at SS, skid registers"     "$setup_worst"  "$reference_worst"  1
check "setup at SS, out of the slices"  "$setup_slice"  "$reference_slice"  1
check "setup at SS, whole top"          "$setup_design" "$reference_design" 1
echo "     hold at FF: $hold_failing paths out of the slices failing through $fast_view, skid registers' worst $hold_skid ps"

test $status -eq 0 && echo "views: pass" || echo "views: FAIL"
exit $status
