#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh : equivalence proof of one level's netlist against its RTL
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: tools/eqcheck.sh srse_tile|srse_top NETLIST [STAGES]" >&2
    exit 2
fi

level=$1
netlist=$(realpath "$2")
build=${BUILD:-build}
stages=$(realpath -m "${3:-$build/$level/stages}")
threads=${EQCHECK_THREADS:-4}
budget=${EQCHECK_BUDGET:-1800}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

make_value() {
    make -s --no-print-directory -f tools/tools.mk --eval "value: ; @echo \$($1)" value
}

SS_LIBS=${SS_LIBS:-$(make_value SS_LIBS)}
MACRO_LIBS=${MACRO_LIBS:-$(make_value MACRO_LIBS)}

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------

# The top sees each tile as a box with the pins of its Liberty view.
ref_options=()
view_libs=()
case $level in
    srse_tile)
        clocks="'core_clk'"
        control_rule=on
        ;;
    srse_top)
        clocks="'core_clk', 'apb_pclk'"
        control_rule=off
        ref_options=(--blackbox srse_tile)
        view_libs=("$(realpath -m "$build/srse_tile/views/srse_tile_ss.lib")")
        ;;
    *)
        echo "unknown level $level" >&2
        exit 2
        ;;
esac

for input in "$netlist" "$stages/ladder.txt" "${view_libs[@]}"; do
    if [ ! -f "$input" ]; then
        echo "FAIL  $level: missing $input" >&2
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Run folder
# ----------------------------------------------------------------------------

# The checker refuses symbolic links and inputs in its working folder, so it
# runs in the real build folder and reads its inputs one folder below.
work=${EQCHECK_BUILD:-$(realpath build)/eqcheck}
run=${EQCHECK_RUN:-${level}_$(basename "$(dirname "$netlist")")}
rm -rf "${work:?}/$run"
mkdir -p "$work/$run"
cp -r "$stages" "$work/$run/stages"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# A netlist with scan flops is compared with scan_en held low. Its scan_out
# ports carry the chains, which the RTL ties low, so they leave both designs.
scan=no
if grep -q 'SDFH[0-9a-z]*_ASAP7' "$netlist"; then
    scan=yes
    ref_options+=(--remove-port scan_out)
    perl -ne '
        if (!$done) {
            $head .= $_;
            next unless /\);/;
            $head =~ s/,\s*scan_out\s*\)/)/ or $head =~ s/\bscan_out\s*,\s*//;
            print $head;
            $done = 1;
            next;
        }
        if (/^\s*output\b[^;]*\bscan_out\s*;/) {
            s/output/wire/;
            $declared = 1;
        } elsif ($declared && /^\s*wire\b[^;]*\bscan_out\s*;/) {
            next;
        }
        print;' "$netlist" > "$work/$run/net.v"
else
    cp "$netlist" "$work/$run/net.v"
fi

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

lib_options=()
for lib in $SS_LIBS $MACRO_LIBS; do
    lib_options+=(--lib "$lib")
done

gatesyn ref --top "$level" "${lib_options[@]}" "${ref_options[@]}" -y rtl \
    -o "$work/$run/ref.v" --findings "$work/$run/findings.txt" \
    rtl/srse_pkg.sv "rtl/$level.sv" > "$work/$run/ref.log" 2>&1 \
    || { echo "FAIL  $level: reference not written (see $work/$run/ref.log)"; exit 1; }

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

libs=$(printf "'%s', " $SS_LIBS $MACRO_LIBS "${view_libs[@]}")

# The RTL reads past the end of a few arrays (SV-276 in the reference log),
# where simulation gives x. golden_x: dont_care lets the netlist take any
# value there, and holds it to the RTL everywhere else.
{
    echo "input_paths:"
    echo "  - '$run/ref.v'"
    echo "  - '$run/net.v'"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [${libs%, }]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    echo "control_rule: $control_rule"
    if [ $scan = yes ]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "hints: ['$run/stages']"
    echo "report_json: '$run/report.json'"
    echo "log_file: '$run/eqcheck.log'"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
} > "$work/$run/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

status=0
(cd "$work" && eqcheck --config "$run/job.yaml" > "$run/eqcheck.out" 2>&1) || status=$?

summary=$(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
resources = report.get("resources") or {}
print("%s, %.0f s, %.1f GB" % (report.get("verdict"), resources.get("wall_s", 0),
                               resources.get("peak_rss_mb", 0) / 1024))
' "$work/$run/report.json" 2>/dev/null || echo "no report")

if [ $status -eq 0 ]; then
    echo "PASS  $level $netlist (scan $scan): $summary"
else
    echo "FAIL  $level $netlist (scan $scan): exit $status, $summary (see $work/$run/eqcheck.out)"
    grep -m 4 "Verdict\|diagnosis" "$work/$run/eqcheck.out" || true
fi
exit $status
