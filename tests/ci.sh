#!/bin/bash
# ============================================================================
# ci.sh : landing checks, one line of verdict per step
# ============================================================================

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/ci
mkdir -p "$LOGS"

# logged step with verdict
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$LOGS/$name.log" 2>&1; then
        printf 'PASS  %-28s %5d s\n' "$name" $((SECONDS - start)) >>"$RESULTS"
    else
        printf 'FAIL  %-28s %5d s\n' "$name" $((SECONDS - start)) >>"$RESULTS"
        tail -n 40 "$LOGS/$name.log" | sed 's/^/    /' >>"$RESULTS"
    fi
}

# signoff PASS or PARTIAL
signoff_step() {
    local log=$1
    shift
    signoff run "$@" | tee "$log.out"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$log.out" | grep -Eq '^SIGNOFF (PASS|PARTIAL) '
}

# documents parse without warnings
docs() {
    local file
    for file in doc/*.rst runs/*.rst; do
        python3 -m docutils --report=2 --halt=2 "$file" /dev/null || return 1
    done
}

# ----------------------------------------------------------------------------
# Groups, run side by side
# ----------------------------------------------------------------------------

# lock, design, bench, mutants and coverage
function_group() {
    step top_function         signoff_step "$LOGS/top_function" signoff/cpe_top.toml -j "$THREADS" \
                              --only lock,design,bench,mutants,coverage --out "$LOGS/signoff_top_function"
    step slice_function       signoff_step "$LOGS/slice_function" signoff/cpe_slice.toml -j "$THREADS" \
                              --only lock,design,bench,coverage --out "$LOGS/signoff_slice_function"
}

# slice through placement, with the checks that read it
flow_group() {
    step tech_views           make tech check-tech
    step slice_place          make place LEVEL=cpe_slice THREADS="$THREADS"
    step slice_floorplan      tests/check_floorplan.sh cpe_slice
    step slice_floorplan_bad  tests/check_floorplan.sh cpe_slice --bad
    step slice_scan           env THREADS="$THREADS" tests/scan/run.sh cpe_slice
    step slice_early          signoff_step "$LOGS/slice_early" signoff/cpe_slice.toml -j "$THREADS" \
                              --early build/cpe_slice/4_place.odb --out "$LOGS/signoff_slice_early"
}

# documents, own simulations, technology checks and the top's netlist
other_group() {
    step documents            docs
    step latency              tests/latency/run.sh
    step four_state           tests/fourstate/run.sh
    step tech_views_bad       make check-tech-bad
    step view_arcs            tests/views/arcs.sh
    step view_arcs_bad        tests/views/arcs.sh --bad
    step top_synth            make synth LEVEL=cpe_top THREADS=2
    step top_early            signoff_step "$LOGS/top_early" signoff/cpe_top.toml -j 2 \
                              --early build/cpe_top/1_synth.v --out "$LOGS/signoff_top_early"
}

# technology views, made once
RESULTS=$LOGS/tech.results
: >"$RESULTS"
step tech_setup make tech
cat "$RESULTS"

pids=""
for group in function flow other; do
    RESULTS=$LOGS/$group.results
    : >"$RESULTS"
    ${group}_group &
    pids="$pids $!"
done
wait $pids

cat "$LOGS"/function.results "$LOGS"/flow.results "$LOGS"/other.results
passed=$(cat "$LOGS"/*.results | grep -c '^PASS ')
failed=$(cat "$LOGS"/*.results | grep -c '^FAIL ')
failures=$(cat "$LOGS"/*.results | awk '/^FAIL / {printf " %s", $2}')

echo
[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
