#!/bin/bash
# ============================================================================
# run_bench.sh : build the top-level bench and run each run
# ============================================================================

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
jobs=${BENCH_JOBS:-4}
period_ns=0.8138
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build/logs"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

rtl_files=$(ls rtl/*.sv | grep -v '^rtl/srse_pkg.sv$')
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module srse_tb -Mdir "$build/obj" -o srse_tb \
  rtl/srse_pkg.sv $rtl_files sim/*.sv "$cell_model" tb/srse_tb.sv \
  > "$build/logs/build.log" 2>&1 || { tail -20 "$build/logs/build.log"; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

runs=(
  "+test=workload"
  "+test=configs +stall=1 +seed=1"
  "+test=users"
  "+test=irregular"
  "+test=limits"
  "+test=backpressure"
  "+test=reset_core +seed=2"
  "+test=reset_apb +seed=3"
  "+test=reset_both +seed=4"
  "+test=commit_reset +seed=5"
  "+test=reset_order +seed=6 +verilator+rand+reset+2 +verilator+seed+6"
  "+test=reset_sweep +seed=7"
  "+test=drop_sweep"
  "+test=first_path"
)

failed=0
total_seconds=0
printf "%-58s %-6s %9s %12s\n" run result seconds core_cycles
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$build/logs/$name.log
  start=$(date +%s.%N)
  "$build/obj/srse_tb" $run +period_ns=$period_ns > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total_seconds=$(echo "$total_seconds + $seconds" | bc)
  cycles=$(grep -o '^[0-9]* core cycles' "$log" | cut -d' ' -f1)
  result=FAIL
  if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    result=PASS
  else
    failed=$((failed + 1))
  fi
  printf "%-58s %-6s %9.2f %12s\n" "$name" "$result" "$seconds" "${cycles:--}"
  if [ $result = FAIL ]; then
    grep 'ERROR\|MISMATCH\|BENCH FAIL\|%Error' "$log" | head -8 | sed 's/^/    /'
  fi
done
printf "%-58s %-6s %9.2f\n" total "" "$total_seconds"
grep -h '^FIGURE' "$build"/logs/*.log

exit $((failed > 0))
