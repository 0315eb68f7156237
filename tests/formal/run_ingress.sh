#!/bin/bash
# ============================================================================
# run_ingress.sh : router clock gate proof and its check
# ============================================================================

set -eu
cd "$(dirname "$0")/../.."
build=${FORMAL_BUILD:-build/formal}/ingress
mkdir -p "$build"

cp rtl/srse_pkg.sv rtl/srse_icg.sv tests/unit/spine/ICGx1_ASAP7_75t_R.sv \
   tests/formal/ingress_pair.sv tests/formal/ingress_gate.sby "$build"

# ----------------------------------------------------------------------------
# Proof on the mutant
# ----------------------------------------------------------------------------

tests/formal/ingress_copies.sh rtl/srse_ingress.sv "$build" gate
(cd "$build" && sby -f ingress_gate.sby gate) > "$build/gate.log" 2>&1 || true
grep 'summary\|DONE' "$build/gate.log"

# ----------------------------------------------------------------------------
# Check of the proof, a gate missing its event terms
# ----------------------------------------------------------------------------

tests/formal/ingress_copies.sh rtl/srse_ingress.sv "$build" events
(cd "$build" && sby -f ingress_gate.sby events) > "$build/events.log" 2>&1 || true
grep 'summary\|DONE' "$build/events.log"

# The proof must pass, and the check must end in a counterexample.
gate_status=$(cat "$build/ingress_gate_gate/status" 2>/dev/null || echo MISSING)
events_status=$(cat "$build/ingress_gate_events/status" 2>/dev/null || echo MISSING)
echo "gate: $gate_status, events: $events_status (expected PASS, FAIL)"
[[ $gate_status == PASS* ]] && [[ $events_status == FAIL* ]]
