#!/bin/sh
# ============================================================================
# run.sh : build and run the spine unit bench
# ============================================================================

set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit_spine}
LATENCY=${LATENCY:-5}
JOBS=${JOBS:-4}

RTL="$ROOT/rtl/srse_pkg.sv $HERE/ICGx1_ASAP7_75t_R.sv $ROOT/rtl/srse_icg.sv
     $ROOT/rtl/srse_power_unit.sv $ROOT/rtl/srse_divider.sv $ROOT/rtl/srse_first_path.sv
     $ROOT/rtl/srse_neighbours.sv $ROOT/rtl/srse_read_issue.sv $ROOT/rtl/srse_lambda_mac.sv
     $ROOT/rtl/srse_engine.sv $ROOT/rtl/srse_xbar.sv $ROOT/rtl/srse_sequencer.sv
     $ROOT/rtl/srse_cordic_vector.sv $ROOT/rtl/srse_result.sv"

# lint of each spine unit
for top in srse_engine srse_xbar srse_sequencer srse_result; do
  verilator --lint-only -Wall --assert "$HERE/lint.vlt" $RTL --top-module $top
done

mkdir -p "$BUILD/vectors"
python3 "$HERE/gen_vectors.py" --out "$BUILD/vectors"

verilator --binary --timing --assert -Wall -Wno-fatal \
  -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME \
  -GTILE_LATENCY="$LATENCY" \
  -I"$BUILD/vectors" --Mdir "$BUILD/obj_$LATENCY" -j "$JOBS" \
  --top-module tb_spine -o tb_spine \
  $RTL \
  "$HERE/tb_spine.sv" > "$BUILD/build_$LATENCY.log" 2>&1 || { cat "$BUILD/build_$LATENCY.log"; exit 1; }

# Each seed draws other res_ready patterns and tile correction slots, and
# every register starts from a random value of its own.
cd "$BUILD/vectors"
for seed in ${SEEDS:-1 2 3 4}; do
  "$BUILD/obj_$LATENCY/tb_spine" +verilator+seed+"$seed" +verilator+rand+reset+2
done
