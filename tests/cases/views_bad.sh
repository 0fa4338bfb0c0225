#!/bin/sh
# ============================================================================
# views_bad.sh : slice fast view without its earliest arcs
# ============================================================================

# tests/cases/views_bad.sh OUT_DIR
#
# Writes OUT_DIR/cpe_slice.fast.lib, the build's fast view with the timing
# groups that sdf_cond marks taken out, as write_timing_model alone wrote
# it. tests/views/run.sh must fail its hold check on it.

set -u
out_dir=$1
view=build/cpe_slice/cpe_slice.fast.lib
test -s "$view" || { echo "views_bad: $view is missing"; exit 1; }
mkdir -p "$out_dir"
awk '
    /^      timing\(\) \{$/ { group = $0 "\n"; inside = 1; marked = 0; next }
    inside {
        group = group $0 "\n"
        if ($0 ~ /sdf_cond : "1.b1";/) marked = 1
        if ($0 == "      }") { if (!marked) printf "%s", group; inside = 0 }
        next
    }
    { print }
' "$view" > "$out_dir/cpe_slice.fast.lib"
cmp -s "$view" "$out_dir/cpe_slice.fast.lib" && { echo "views_bad: $view has no earliest arcs"; exit 1; }
echo "views_bad: $out_dir/cpe_slice.fast.lib written"
