#!/bin/bash
# ============================================================================
# run.sh : scan shift simulation of a stitched level
# ============================================================================

# tests/scan/run.sh LEVEL [NETLIST]
# tests/scan/run.sh cpe_slice --bad

set -u
cd "$(dirname "$0")/../.."

level=${1:?usage: tests/scan/run.sh LEVEL [NETLIST | --bad]}
argument=${2:-}
threads=${THREADS:-4}
work=build/$level/scan
start=$SECONDS

fail() {
    echo "scan: $*"
    exit 1
}

mkdir -p "$work"

# ----------------------------------------------------------------------------
# Netlists and chain lengths
# ----------------------------------------------------------------------------

# final, clock tree or placed netlist
level_netlist() {
    local name=$1
    local stage=""
    local candidate
    if [ -f "build/$name/7_final.v" ]; then
        echo "build/$name/7_final.v"
        return 0
    fi
    for candidate in 5_cts 4_place; do
        if [ -f "build/$name/$candidate.odb" ]; then
            stage=$candidate
            break
        fi
    done
    [ -n "$stage" ] || return 1
    local output=build/$name/scan/$stage.v
    mkdir -p "build/$name/scan"
    if [ ! -f "$output" ] || [ "build/$name/$stage.odb" -nt "$output" ]; then
        echo "read_db build/$name/$stage.odb; write_verilog $output" > "build/$name/scan/write_netlist.tcl"
        openroad -no_init -no_splash -exit "build/$name/scan/write_netlist.tcl" \
            > "build/$name/scan/write_netlist.log" 2>&1 || return 1
    fi
    echo "$output"
}

# "chain length" lines of a chain report
# A pass-through chain at the top takes the length of the slice chain that
# it reaches, since the slices' chains run through their own netlists.
chain_lengths() {
    local report=$1
    local slice_report=$2
    awk -v slice_report="$slice_report" '
        BEGIN {
            while (slice_report != "" && (getline line < slice_report) > 0) {
                split(line, field, " ")
                if (field[1] ~ /^[0-9]+$/ && field[2] != "through" && field[2] != "broken") {
                    slice_length[field[1]] = field[3]
                }
            }
        }
        $1 ~ /^[0-9]+$/ && $2 == "broken" { broken = 1 }
        $1 ~ /^[0-9]+$/ && $2 == "through" {
            if (match($7, /[0-9]+/) == 0 || !((substr($7, RSTART, RLENGTH)) in slice_length)) { broken = 1; next }
            print $1, slice_length[substr($7, RSTART, RLENGTH)]
            next
        }
        $1 ~ /^[0-9]+$/ && $2 != "broken" { print $1, $3 }
        END { exit broken }
    ' "$report"
}

report=build/$level/reports/scan_chains.rpt
[ -f "$report" ] || fail "no chain report $report"
grep -q '^FAIL' "$report" && fail "$report lists broken rules"

if [ "$argument" = "--bad" ]; then
    netlist=""
elif [ -n "$argument" ]; then
    netlist=$argument
else
    netlist=$(level_netlist "$level") || fail "no netlist of $level (7_final.v, 5_cts.odb or 4_place.odb)"
fi

extra_netlists=()
slice_report=""
defines=()
if [ "$level" = "cpe_top" ]; then
    slice_report=build/cpe_slice/reports/scan_chains.rpt
    [ -f "$slice_report" ] || fail "no chain report $slice_report"
    slice_netlist=$(level_netlist cpe_slice) || fail "no netlist of cpe_slice"
    extra_netlists=("$slice_netlist")
    defines=(+define+TOP)
fi

chain_lengths "$report" "$slice_report" > "$work/lengths.txt" || fail "cannot read chain lengths from $report"
chains=$(wc -l < "$work/lengths.txt")
ports=$(grep -c '^[0-9]' "$report")
[ "$chains" -gt 0 ] && [ "$chains" -eq "$ports" ] || fail "$chains chain lengths for $ports chains"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Take the cell models from the kit's typical Liberty. Its clock gates are
# left out by read_liberty and come from clock_gate_cells.v.
models=build/scan/cells.v
if [ ! -f "$models" ]; then
    mkdir -p build/scan
    libraries=$(ls build/tech/lib/asap7sc7p5t_*_TT_*.lib 2>/dev/null | tr '\n' ' ')
    [ -n "$libraries" ] || fail "no typical Liberty in build/tech/lib"
    yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $libraries; write_verilog -noattr $models.tmp" \
        > build/scan/cells.log 2>&1 || fail "yosys could not write the cell models"
    mv "$models.tmp" "$models"
fi

# ----------------------------------------------------------------------------
# Shift run
# ----------------------------------------------------------------------------

# bench build on one netlist
build_bench() {
    local label=$1
    local dut_netlist=$2
    local folder=$work/$label
    rm -rf "$folder"
    mkdir -p "$folder"
    [ -f "$dut_netlist" ] || { echo "scan: no netlist $dut_netlist"; return 1; }

    # physical cells without pins (taps, fillers) get empty modules
    sed -n 's/^ *\([A-Za-z0-9_]*\) [^ ]* ();$/\1/p' "$dut_netlist" "${extra_netlists[@]}" | sort -u \
        | while read -r master; do
            grep -q "^module $master(" "$models" || echo "module $master (); endmodule"
        done > "$folder/physical_cells.v"

    verilator --binary --timing -j "$threads" --Mdir "$folder/obj" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-PINMISSING \
        --top-module scan_shift_tb -o scan_shift \
        +define+DUT="$level" +define+CHAINS="$chains" "${defines[@]}" \
        tests/scan/scan_shift_tb.sv tests/scan/clock_gate_cells.v "$models" "$folder/physical_cells.v" \
        rtl/macros/*.v "$dut_netlist" "${extra_netlists[@]}" > "$folder/build.log" 2>&1 \
        || { tail -n 20 "$folder/build.log"; echo "scan: verilator failed on $dut_netlist"; return 1; }
}

# bench run against chain lengths
run_bench() {
    local folder=$work/$1
    "$folder/obj/scan_shift" +lengths="$2" > "$folder/run.log" 2>&1
    grep '^SCAN' "$folder/run.log" | grep -v '^SCAN chain' | head -20
    grep -q '^SCAN PASS ' "$folder/run.log" && ! grep -q '^SCAN \(FAIL\|ERROR\)' "$folder/run.log"
}

if [ "$argument" != "--bad" ]; then
    echo "scan: $level, $chains chains, netlist $netlist ${extra_netlists[*]}"
    build_bench shift "$netlist" || exit 1
    run_bench shift "$work/lengths.txt" || { echo "scan: $((SECONDS - start)) s"; exit 1; }

    # length one flop too long
    awk 'NR == 1 { $2 = $2 + 1 } { print }' "$work/lengths.txt" > "$work/lengths_long.txt"
    if run_bench shift "$work/lengths_long.txt" > "$work/shift/long.out"; then
        fail "the bench passed a chain length one flop too long"
    fi
    grep -q "^SCAN FAIL chain $(awk 'NR == 1 { print $1 }' "$work/lengths.txt"):" "$work/shift/run.log" \
        || fail "the wrong length was not the failure seen"
    "$work/shift/obj/scan_shift" +lengths="$work/lengths.txt" > "$work/shift/run.log" 2>&1
    echo "scan: a length one flop too long was rejected, $((SECONDS - start)) s"
    exit 0
fi

# ----------------------------------------------------------------------------
# Faulted inputs
# ----------------------------------------------------------------------------

[ "$level" = "cpe_slice" ] || fail "--bad runs on cpe_slice"
[ -f build/cpe_slice/4_place.odb ] || fail "no build/cpe_slice/4_place.odb"

# one chain cut
cut_netlist=$work/cut/4_place_cut.v
mkdir -p "$work/cut"
SCAN_CUT_NETLIST=$cut_netlist openroad -no_init -no_splash -exit tests/cases/scan_cut_chain.tcl \
    > "$work/cut/cut.log" 2>&1 || { tail -n 20 "$work/cut/cut.log"; fail "the cut netlist was not written"; }
cut_chain=$(sed -n 's/^scan_cut_chain: cut chain \([0-9]*\) .*/\1/p' "$work/cut/cut.log")
[ -n "$cut_chain" ] || fail "the cut script named no chain"
build_bench cut_run "$cut_netlist" || fail "the cut netlist did not build"
if run_bench cut_run "$work/lengths.txt"; then
    fail "the netlist with chain $cut_chain cut passed"
fi
grep -q "^SCAN FAIL chain $cut_chain:" "$work/cut_run/run.log" || fail "the cut of chain $cut_chain was not seen"
failed_chains=$(grep -c '^SCAN FAIL chain ' "$work/cut_run/run.log")
[ "$failed_chains" -eq 1 ] || fail "$failed_chains chains failed, the cut touched one"
echo "scan: the cut of chain $cut_chain was rejected"

# one fault per chain rule
rules_report=$work/rules_bad/scan_chains.rpt
mkdir -p "$work/rules_bad"
rm -f "$rules_report"
FLOW_LEVEL=cpe_slice SCAN_BAD_REPORT=$rules_report openroad -no_init -no_splash -exit tests/cases/scan_chains_bad.tcl \
    > "$work/rules_bad/check.log" 2>&1
[ -f "$rules_report" ] || { tail -n 20 "$work/rules_bad/check.log"; fail "the faulted database gave no report"; }
grep '^FAIL' "$rules_report"
grep -q '^scan_chains_bad: rules broken [1-9]' "$work/rules_bad/check.log" || fail "the faulted database passed"
for rule in chain_traced chain_cover chain_length chain_balance chain_domain chain_end scan_enable; do
    grep -q "^FAIL  $rule " "$rules_report" || fail "fault not caught: $rule"
done
echo "scan: every chain fault was rejected, $((SECONDS - start)) s"
