#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of the stitched netlists
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

TILE_NETLIST=${TILE_NETLIST:-build/srse_tile/final/srse_tile.v}
TOP_NETLIST=${TOP_NETLIST:-build/srse_top/final/srse_top.v}
LEVELS=${LEVELS:-tile top}
SCAN_BUILD=${SCAN_BUILD:-build/scan}
SEED=${SEED:-1}
THREADS=${THREADS:-4}

kit_models=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell
mkdir -p "$SCAN_BUILD"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's models carry the regular threshold's names only. The low and
# super-low threshold cells have the same function, so each file is also
# written under their names, in the build folder.
cells=$SCAN_BUILD/cells
mkdir -p "$cells"
cell_files=()
for model in "$kit_models"/asap7sc7p5t_*_RVT_*.v "$kit_models"/empty.v; do
    for vt in R L SL; do
        target=$cells/$(basename "$model" .v)_$vt.v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$target"
        cell_files+=("$target")
    done
done

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

run_level() {
    local level=$1 top=$2 clocks=$3
    shift 3
    local netlists=("$@")
    local dir=$SCAN_BUILD/$level
    mkdir -p "$dir"
    rm -f "$dir/chains.txt" "$dir/order.txt" "$dir/shift.log"

    echo "== $level: ${netlists[*]}"
    for netlist in "${netlists[@]}"; do
        if [ ! -f "$netlist" ]; then
            echo "FAIL  $level: netlist $netlist not found"
            return 1
        fi
    done

    # chain lengths and polarity from the netlist
    local trace_args=()
    for netlist in "${netlists[@]}"; do
        trace_args+=(--netlist "$netlist")
    done
    for model in "${cell_files[@]}" sim/*.sv; do
        trace_args+=(--cells "$model")
    done
    local start=$SECONDS
    python3 tests/scan/chains.py --top "$top" --clocks "$clocks" \
        --table "$dir/chains.txt" --order "$dir/order.txt" "${trace_args[@]}" > "$dir/trace.log" 2>&1
    local trace_status=$?
    cat "$dir/trace.log"
    echo "trace $((SECONDS - start)) s"
    if [ ! -s "$dir/chains.txt" ]; then
        echo "FAIL  $level: no chain table"
        return 1
    fi

    # shift every chain
    # The kit's flops are UDP tables, which Verilator lets race at a shared
    # clock edge, so the shift runs in poppy with the models unchanged.
    {
        printf '%s\n' "${cell_files[@]}" sim/*.sv "${netlists[@]}"
        echo tests/scan/scan_shift.sv
        echo "tests/scan/scan_${level}_tb.sv"
    } > "$dir/files.f"
    start=$SECONDS
    poppy sim -f "$dir/files.f" --top "scan_${level}_tb" -nospecify \
        --threads "$THREADS" --build-threads "$THREADS" --seed "$SEED" \
        +chains="$dir/chains.txt" > "$dir/shift.log" 2>&1
    local run_status=$?
    cat "$dir/shift.log"
    echo "shift $((SECONDS - start)) s"

    if [ $trace_status -ne 0 ] || [ $run_status -ne 0 ] || ! grep -qx "SCAN PASS" "$dir/shift.log"; then
        echo "FAIL  $level"
        return 1
    fi
    echo "PASS  $level"
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# The top takes the tile's own netlist for its hard macro.
failed=0
for level in $LEVELS; do
    case $level in
        tile) run_level tile srse_tile core_clk "$TILE_NETLIST" || failed=$((failed + 1)) ;;
        top)  run_level top srse_top core_clk,apb_pclk "$TILE_NETLIST" "$TOP_NETLIST" || failed=$((failed + 1)) ;;
        *)    echo "FAIL  unknown level $level"; failed=$((failed + 1)) ;;
    esac
done
exit $((failed > 0))
