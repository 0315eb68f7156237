#!/usr/bin/env bash
# ============================================================================
# require.sh : fail when an installed design tool is missing
# ============================================================================
set -euo pipefail

for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad yosys; do
    if ! command -v "$tool" >/dev/null; then
        echo "required tool $tool is not installed" >&2
        exit 1
    fi
done
