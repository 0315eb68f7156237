#!/usr/bin/env bash
# ============================================================================
# run.sh : tap read latency bench on the RTL or on the netlists
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

NETLIST=${NETLIST:-}
FOUR_STATE=${FOUR_STATE:-}
TOP_NETLIST=${TOP_NETLIST:-build/srse_top/synth/srse_top.v}
TILE_NETLIST=${TILE_NETLIST:-build/srse_tile/synth/srse_tile.v}
LATENCY_BUILD=${LATENCY_BUILD:-build/latency}
REPLACE=${REPLACE:-}
SEED=${SEED:-1}
BUILD_JOBS=${BUILD_JOBS:-2}

kit_models=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

# NETLIST=1 takes the two netlists in place of the RTL, and REPLACE lists
# files that stand in for the RTL files of the same name.
if [ -n "$NETLIST" ]; then
    name=netlist
    for netlist in "$TOP_NETLIST" "$TILE_NETLIST"; do
        if [ ! -f "$netlist" ]; then
            echo "FAIL  tap latency: netlist $netlist not found"
            exit 1
        fi
    done

    # The kit's models carry the regular threshold's names only, and the
    # other thresholds behave the same, so each is also built under theirs.
    cells=$LATENCY_BUILD/cells
    mkdir -p "$cells"
    design_files=()
    for model in "$kit_models"/asap7sc7p5t_*_RVT_*.v "$kit_models"/empty.v; do
        for vt in R L SL; do
            target=$cells/$(basename "$model" .v)_$vt.v
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$target"
            design_files+=("$target")
        done
    done
    design_files+=(sim/*.sv "$TOP_NETLIST" "$TILE_NETLIST" tests/latency/engine_probe.sv)
else
    name=rtl
    design_files=(rtl/srse_pkg.sv)
    for file in rtl/*.sv; do
        [ "$file" = rtl/srse_pkg.sv ] && continue
        for replacement in $REPLACE; do
            if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
                file=$replacement
            fi
        done
        design_files+=("$file")
    done
    design_files+=(sim/*.sv "$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v"
                   tests/latency/engine_probe.sv tests/latency/rtl_bind.sv)
fi

if [ -n "$NETLIST" ] || [ -n "$FOUR_STATE" ]; then
    name=$name-fourstate
fi
if [ -n "$REPLACE" ]; then
    name=$name-replaced
fi
dir=$LATENCY_BUILD/$name
mkdir -p "$dir"

# ----------------------------------------------------------------------------
# Engine registers of a netlist
# ----------------------------------------------------------------------------

# The flat top keeps each register's RTL name on its flops, so the probe's
# bind is written from the netlist, and a register bit that is missing
# there fails the run.
if [ -n "$NETLIST" ]; then
    python3 tests/latency/engine_flops.py "$TOP_NETLIST" --out "$dir/engine_bind.sv" > "$dir/bind.log" 2>&1 \
        || { cat "$dir/bind.log"; echo "FAIL  tap latency $name: engine registers not found"; exit 1; }
    cat "$dir/bind.log"
    design_files+=("$dir/engine_bind.sv")
fi

# ----------------------------------------------------------------------------
# Expected contents
# ----------------------------------------------------------------------------

python3 tests/latency/gen_reads.py --out "$dir/case" > "$dir/gen.log" 2>&1 \
    || { cat "$dir/gen.log"; echo "FAIL  tap latency: no expected contents"; exit 1; }

# ----------------------------------------------------------------------------
# Four-state run
# ----------------------------------------------------------------------------

# The netlists run with the kit's cell models unchanged, in four states from
# an unknown start.
if [ -n "$NETLIST" ] || [ -n "$FOUR_STATE" ]; then
    for file in "${design_files[@]}" tests/latency/tb_tap_latency.sv; do
        realpath "$file"
    done > "$dir/files.f"
    start=$SECONDS
    tools/fourstate.sh latency "$dir/files.f" "$dir/case" "$SEED" > "$dir/run.log" 2>&1
    status=$?
    grep -v '^- \|warning' "$dir/run.log"
    echo "run $((SECONDS - start)) s, log $dir/run.log"
    if [ $status -eq 0 ] && grep -qx "LATENCY PASS" "$dir/run.log"; then
        echo "PASS  tap latency $name"
        exit 0
    fi
    echo "FAIL  tap latency $name"
    exit 1
fi

# ----------------------------------------------------------------------------
# Two-state run of the RTL
# ----------------------------------------------------------------------------

start=$SECONDS
rm -rf "$dir/obj"
verilator --binary --timing -j "$BUILD_JOBS" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module tb_tap_latency -Mdir "$dir/obj" -o tb_tap_latency -I"$dir/case" \
    "${design_files[@]}" tests/latency/tb_tap_latency.sv \
    > "$dir/build.log" 2>&1 \
    || { tail -20 "$dir/build.log"; echo "FAIL  tap latency $name: build"; exit 1; }
build_seconds=$((SECONDS - start))

# Registers start from random values, as a netlist's flops would.
start=$SECONDS
(cd "$dir/case" && "../obj/tb_tap_latency" +verilator+seed+"$SEED" +verilator+rand+reset+2) \
    > "$dir/run.log" 2>&1
status=$?
run_seconds=$((SECONDS - start))

grep -v '^- ' "$dir/run.log"
echo "build ${build_seconds} s, run ${run_seconds} s, log $dir/run.log"
if [ $status -eq 0 ] && grep -qx "LATENCY PASS" "$dir/run.log"; then
    echo "PASS  tap latency $name"
    exit 0
fi
echo "FAIL  tap latency $name"
exit 1
