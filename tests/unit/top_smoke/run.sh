#!/usr/bin/env bash
# ============================================================================
# run.sh : lint srse_top and run one symbol through it
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${SRSE_BUILD:-$root/build}/unit_io/top_smoke
cells=${ASAP7_STDCELL:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=("$root/rtl/srse_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v '/srse_pkg.sv$'))
mkdir -p "$build"

# lint, reported here and judged at the end
lint=0
verilator --lint-only -Wall -Wno-SPECIFYIGN "$root/tests/unit/top_smoke/lint.vlt" \
  "${rtl[@]}" "$root"/sim/*.sv "$cells" --top-module srse_top > "$build/lint.log" 2>&1 || lint=1
grep "^%" "$build/lint.log" || true

# stimulus and expected records
python3 "$root/tests/unit/top_smoke/gen_smoke.py" "$build/case"

# one symbol
verilator --binary --timing --assert -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN --Mdir "$build/obj" -o tb_top_smoke --top-module tb_top_smoke \
  "${rtl[@]}" "$root"/sim/*.sv "$cells" "$root/tests/unit/top_smoke/tb_top_smoke.sv" \
  > "$build/build.log" 2>&1
"$build/obj/tb_top_smoke" +cases="$build/case" | tee "$build/run.log"
grep -q "passed, 0 failed" "$build/run.log"
exit $lint
