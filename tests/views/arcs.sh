#!/bin/sh
# ============================================================================
# arcs.sh : earliest and latest arc of a view, both timers
# ============================================================================

# tests/views/arcs.sh [--bad]

set -u
cd "$(dirname "$0")/../.."

# marked view, or the unmarked copy with --bad
view=tests/cases/parallel_arcs.lib
expect=0
if [ "${1:-}" = "--bad" ]; then
    view=tests/cases/parallel_arcs_plain.lib
    expect=1
fi

status=0
for timer in sta openroad; do
    VIEW_LIB=$view timeout 300 $timer -no_init -no_splash -threads 1 -exit tests/views/parallel_arcs.tcl
    result=$?
    if [ $result -gt 1 ]; then
        echo "arcs: $timer stopped ($result) on $view"
        status=1
    elif [ $result -ne $expect ]; then
        echo "arcs: $timer gave $result on $view, expected $expect"
        status=1
    fi
done
[ $status -eq 0 ] && echo "arcs: pass ($view, expected $expect)"
exit $status
