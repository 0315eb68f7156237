#!/usr/bin/env bash
# ============================================================================
# fourstate.sh : four-state runs of the top level
# ============================================================================
# Every register starts unknown, so a control output left unknown after reset
# fails the bench's own checks on in_ready, res_valid, apb_pready and apb_irq,
# and the short reset check's $isunknown on every control output.
set -euo pipefail
cd "$(dirname "$0")/.."

threads=${FOURSTATE_THREADS:-2}

# ----------------------------------------------------------------------------
# Tap read latency bench
# ----------------------------------------------------------------------------

# tests/latency/run.sh calls this with its file list, case folder and seed.
# The bench reads its files from the case folder, and a netlist runs without
# timing.
if [ "${1:-}" = latency ]; then
    files=$(realpath "$2")
    case_dir=$3
    seed=$4
    shift 4
    cd "$case_dir"
    poppy sim -f "$files" --top tb_tap_latency -nospecify --threads "$threads" \
        --build-threads "$threads" --seed "$seed" +incdir+"$PWD" "$@"
    exit
fi

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

build=${FOURSTATE_BUILD:-build/fourstate}
seeds=${FOURSTATE_SEEDS:-1 2 3 4 5 6 7 8}
replace=${FOURSTATE_REPLACE:-}
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# FOURSTATE_REPLACE lists files that stand in for the RTL files of the same
# name, for a run against a changed copy of a unit.
rtl_files() {
    echo rtl/srse_pkg.sv
    for file in $(ls rtl/*.sv | grep -v '^rtl/srse_pkg.sv$'); do
        for replacement in $replace; do
            if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
                file=$replacement
            fi
        done
        echo "$file"
    done
    ls sim/*.sv
    echo "$cell_model"
}

failed=0

# ----------------------------------------------------------------------------
# Top-level bench reset runs
# ----------------------------------------------------------------------------

{
    rtl_files
    echo tb/srse_tb.sv
} > "$build/files.f"

if [ -z "${FOURSTATE_SHORT_ONLY:-}" ]; then
    for run in "+test=reset_both +seed=4" "+test=reset_core +seed=2"; do
        name=$(echo "$run" | tr -d '+' | tr ' ' ',')
        if poppy sim -f "$build/files.f" --top srse_tb --seed 1 --threads "$threads" \
             --build-threads "$threads" $run +period_ns=0.8138 > "$build/$name.log" 2>&1 \
             && grep -qx "BENCH PASS" "$build/$name.log"; then
            echo "PASS  four-state $name"
        else
            echo "FAIL  four-state $name (see $build/$name.log)"
            grep -m 8 "Error\|ERROR\|FAIL" "$build/$name.log" || true
            failed=$((failed + 1))
        fi
    done
fi

# ----------------------------------------------------------------------------
# Short reset check from an unknown start
# ----------------------------------------------------------------------------

# Each seed moves the two reset pulses and the clock phase against each other.
{
    rtl_files
    echo tests/fourstate/tb_reset_known.sv
} > "$build/reset_known.f"

for seed in $seeds; do
    name=reset_known,seed=$seed
    if poppy sim -f "$build/reset_known.f" --top tb_reset_known --seed "$seed" --threads "$threads" \
         --build-threads "$threads" > "$build/$name.log" 2>&1 \
         && grep -qx "FOURSTATE PASS" "$build/$name.log"; then
        echo "PASS  four-state $name ($(grep -o '[0-9]* checks' "$build/$name.log"))"
    else
        echo "FAIL  four-state $name (see $build/$name.log)"
        grep -m 8 "Error\|ERROR\|error" "$build/$name.log" || true
        failed=$((failed + 1))
    fi
done

exit $failed
