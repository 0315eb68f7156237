#!/usr/bin/env bash
# ============================================================================
# fourstate.sh : reset runs of the top-level bench in four states
# ============================================================================
# Every register starts unknown, so a control output left unknown after reset
# fails the bench's own checks on in_ready, res_valid, apb_pready and apb_irq.
set -euo pipefail
cd "$(dirname "$0")/.."

build=${FOURSTATE_BUILD:-build/fourstate}
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

{
    echo rtl/srse_pkg.sv
    ls rtl/*.sv | grep -v '^rtl/srse_pkg.sv$'
    ls sim/*.sv
    echo "$cell_model"
    echo tb/srse_tb.sv
} > "$build/files.f"

failed=0
for run in "+test=reset_both +seed=4" "+test=reset_core +seed=2"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    if poppy sim -f "$build/files.f" --top srse_tb --seed 1 $run +period_ns=0.8138 \
         > "$build/$name.log" 2>&1 && grep -qx "BENCH PASS" "$build/$name.log"; then
        echo "PASS  four-state $name"
    else
        echo "FAIL  four-state $name (see $build/$name.log)"
        grep -m 8 "Error\|ERROR\|FAIL" "$build/$name.log" || true
        failed=$((failed + 1))
    fi
done
exit $failed
