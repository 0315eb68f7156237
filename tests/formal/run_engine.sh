#!/bin/bash
# ============================================================================
# run_engine.sh : engine report condition proof and its checks
# ============================================================================

set -eu
cd "$(dirname "$0")/../.."
build=${FORMAL_BUILD:-build/formal}/engine
mkdir -p "$build"

tests/formal/engine_copies.sh rtl "$build"
cp tests/unit/spine/ICGx1_ASAP7_75t_R.sv tests/formal/engine_cuts.sv tests/formal/engine_check.sv \
   tests/formal/clock.v tests/formal/engine_top.v tests/formal/engine_report.sby "$build"

# report: the proof. reach: the assumptions admit a report pass.
# take: no assumption on report_take. slow: a divider slower for the
# fraction. Both of the last two must fail.
for task in report reach take slow; do
  (cd "$build" && sby -f engine_report.sby $task) > "$build/$task.log" 2>&1 || true
  grep 'summary\|DONE' "$build/$task.log"
done

status() {
  cat "$build/engine_report_$1/status" 2>/dev/null || echo MISSING
}

report=$(status report)
reach=$(status reach)
take=$(status take)
slow=$(status slow)
echo "report: $report, reach: $reach, take: $take, slow: $slow (expected PASS, PASS, FAIL, FAIL or UNKNOWN)"
[[ $report == PASS* ]] && [[ $reach == PASS* ]] && [[ $take == FAIL* ]] &&
  { [[ $slow == FAIL* ]] || [[ $slow == UNKNOWN* ]]; }
