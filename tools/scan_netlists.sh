#!/usr/bin/env bash
# ============================================================================
# scan_netlists.sh : stitched netlists of both levels from placement
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

TILE_DB=${TILE_DB:-build/srse_tile/4_place.odb}
TOP_DB=${TOP_DB:-build/srse_top/4_place.odb}
SCAN_BUILD=${SCAN_BUILD:-build/scan}
mkdir -p "$SCAN_BUILD/netlists"

for pair in "srse_tile $TILE_DB" "srse_top $TOP_DB"; do
    read -r level database <<< "$pair"
    log=$SCAN_BUILD/netlists/$level.log
    SCAN_DB=$database SCAN_NETLIST=$SCAN_BUILD/netlists/$level.v \
        laypnr -threads 4 -no_splash -exit tests/scan/write_netlist.tcl > "$log" 2>&1 \
        || { tail -20 "$log"; exit 1; }
    echo "wrote $SCAN_BUILD/netlists/$level.v from $database"
done
