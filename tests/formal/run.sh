#!/bin/bash
# ============================================================================
# run.sh : cut order proof of the window unit
# ============================================================================

set -eu
cd "$(dirname "$0")/../.."
build=${FORMAL_BUILD:-build/formal}
tasks=${*:-control reach data}

tests/formal/window_copies.sh rtl/srse_window.sv "$build"
cp tests/formal/window_pair.sv tests/formal/window_order.sby "$build"
cd "$build"
sby -f window_order.sby $tasks
