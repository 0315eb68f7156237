#!/bin/sh
# ============================================================================
# run.sh : tile unit test, lint and simulation at both lane counts
# ============================================================================

set -e

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit_tile}
CELLS=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL="$ROOT/rtl/srse_pkg.sv
     $ROOT/rtl/srse_despread.sv
     $ROOT/rtl/srse_fft_ctrl.sv
     $ROOT/rtl/srse_fft_lane.sv
     $ROOT/rtl/srse_window.sv
     $ROOT/rtl/srse_tile_port.sv
     $ROOT/rtl/srse_sram_grid.sv
     $ROOT/rtl/srse_sram_tap.sv
     $ROOT/rtl/srse_icg.sv
     $ROOT/rtl/srse_tile.sv
     $ROOT/sim/fakeram_256x128.sv
     $ROOT/sim/fakeram7_64x256.sv
     $CELLS"

# vectors from the reference model
python3 "$HERE/gen_vectors.py" --out "$BUILD/vectors" --seed "${SEED:-1}"

for LANES in ${LANES_LIST:-2 1}; do
  # lint
  verilator --lint-only -Wall -Wno-SPECIFYIGN -GLANES=$LANES "$HERE/lint.vlt" $RTL --top-module srse_tile

  # simulation
  OBJ="$BUILD/obj_lanes$LANES"
  verilator --binary --timing --assert -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique \
    -GLANES=$LANES --top-module tb --Mdir "$OBJ" \
    "$HERE/lint.vlt" $RTL "$HERE/tb_tile.sv" > "$OBJ.log" 2>&1 || { cat "$OBJ.log"; exit 1; }
  "$OBJ/Vtb" +vectors="$BUILD/vectors" +verilator+rand+reset+2 +verilator+seed+${SEED:-1}
done
