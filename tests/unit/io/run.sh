#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the router, register and crossing benches
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${SRSE_BUILD:-$root/build}/unit_io
cells=${ASAP7_STDCELL:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

flags=(--binary --timing --assert -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN)

# router
verilator "${flags[@]}" --Mdir "$build/ingress" -o tb_ingress --top-module tb_ingress \
  "$root/rtl/srse_pkg.sv" "$root/rtl/srse_icg.sv" "$root/rtl/srse_reset_sync.sv" \
  "$root/rtl/srse_ingress.sv" "$cells" "$root/tests/unit/io/tb_ingress.sv" \
  > "$build/ingress.build.log" 2>&1
"$build/ingress/tb_ingress" +verilator+seed+1 | tee "$build/ingress.log"

# registers and crossing
verilator "${flags[@]}" --Mdir "$build/apb" -o tb_apb --top-module tb_apb \
  "$root/rtl/srse_pkg.sv" "$root/rtl/srse_sync.sv" "$root/rtl/srse_reset_sync.sv" \
  "$root/rtl/srse_apb_regs.sv" "$root/rtl/srse_cfg_cdc.sv" "$root/tests/unit/io/tb_apb.sv" \
  > "$build/apb.build.log" 2>&1
"$build/apb/tb_apb" +verilator+seed+1 | tee "$build/apb.log"

# a bench passes only with its closing line and no failure
status=0
for bench in ingress apb; do
  grep -q "passed, 0 failed" "$build/$bench.log" || status=1
done
exit $status
