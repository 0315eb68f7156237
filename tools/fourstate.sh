#!/usr/bin/env bash
# ============================================================================
# fourstate.sh : four-state runs of the top level
# ============================================================================
# Every register starts unknown, so a control output left unknown after reset
# fails the bench's own checks on in_ready, res_valid, apb_pready and apb_irq,
# and the short reset check's $isunknown on every control output and on every
# register with a reset value.
set -euo pipefail
cd "$(dirname "$0")/.."

threads=${FOURSTATE_THREADS:-2}

# ----------------------------------------------------------------------------
# Tap read latency bench
# ----------------------------------------------------------------------------

# tests/latency/run.sh calls this with its file list, case folder and seed.
# The bench reads its files from the case folder, and a netlist runs without
# timing.
if [ "${1:-}" = latency ]; then
    files=$(realpath "$2")
    case_dir=$3
    seed=$4
    shift 4
    cd "$case_dir"
    poppy sim -f "$files" --top tb_tap_latency -nospecify --threads "$threads" \
        --build-threads "$threads" --seed "$seed" +incdir+"$PWD" "$@"
    exit
fi

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

build=${FOURSTATE_BUILD:-build/fourstate}
seeds=${FOURSTATE_SEEDS:-1 2 3 4 5 6 7 8}
replace=${FOURSTATE_REPLACE:-}
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"

# FOURSTATE_REPLACE lists files that stand in for the RTL files of the same
# name, for a run against a changed copy of a unit. The function takes such a
# list as its argument.
rtl_files() {
    echo rtl/srse_pkg.sv
    for file in $(ls rtl/*.sv | grep -v '^rtl/srse_pkg.sv$'); do
        for replacement in $1; do
            if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
                file=$replacement
            fi
        done
        echo "$file"
    done
    ls sim/*.sv
    echo "$cell_model"
}

failed=0

# ----------------------------------------------------------------------------
# Top-level bench reset runs
# ----------------------------------------------------------------------------

{
    rtl_files "$replace"
    echo tb/srse_tb.sv
} > "$build/files.f"

if [ -z "${FOURSTATE_SHORT_ONLY:-}" ]; then
    for run in "+test=reset_both +seed=4" "+test=reset_core +seed=2" "+test=reset_order +seed=6"; do
        name=$(echo "$run" | tr -d '+' | tr ' ' ',')
        if poppy sim -f "$build/files.f" --top srse_tb --seed 1 --threads "$threads" \
             --build-threads "$threads" $run +period_ns=0.8138 > "$build/$name.log" 2>&1 \
             && grep -qx "BENCH PASS" "$build/$name.log"; then
            echo "PASS  four-state $name"
        else
            echo "FAIL  four-state $name (see $build/$name.log)"
            grep -m 8 "Error\|ERROR\|FAIL" "$build/$name.log" || true
            failed=$((failed + 1))
        fi
    done
fi

# ----------------------------------------------------------------------------
# Registers with a reset value
# ----------------------------------------------------------------------------

# Yosys with its slang front end elaborates and flattens the RTL, and the
# script lists every register whose next value the asserted resets decide.
# The kit's cell model is beyond the front end, so the clock gate cell is a
# black box there.
registers=$build/registers
rm -rf "$registers"
mkdir -p "$registers/rtl"
rtl_list=$(ls rtl/*.sv)
python3 tests/fourstate/reset_registers.py copy "$registers/rtl" $rtl_list
cat > "$registers/icg_box.v" <<'END'
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
END
elaborated=$(echo "$registers/rtl/srse_pkg.sv"; ls "$registers"/rtl/*.sv | grep -v '/srse_pkg.sv$')
yosys -m slang -q -l "$registers/yosys.log" -p "read_slang $(echo $elaborated) $(ls sim/*.sv | tr '\n' ' ') \
    $registers/icg_box.v --top srse_top; proc; flatten; write_json $registers/srse_top.json" > /dev/null \
    || { echo "FAIL  four-state register list: elaboration failed (see $registers/yosys.log)"; exit 1; }
if python3 tests/fourstate/reset_registers.py list "$registers/srse_top.json" --top srse_top \
     --reset core_rst_n:0 --reset apb_presetn:0 --list "$registers/registers.txt" \
     --checks "$registers/reset_registers.svh" > "$registers/list.log" 2>&1; then
    echo "PASS  four-state register list: $(tail -1 "$registers/list.log")"
else
    echo "FAIL  four-state register list (see $registers/list.log)"
    exit 1
fi

# ----------------------------------------------------------------------------
# Short reset check from an unknown start
# ----------------------------------------------------------------------------

# Each seed moves the two reset pulses and the clock phase against each other.
{
    rtl_files "$replace"
    echo tests/fourstate/tb_reset_known.sv
} > "$build/reset_known.f"

for seed in $seeds; do
    name=reset_known,seed=$seed
    if poppy sim -f "$build/reset_known.f" --top tb_reset_known --seed "$seed" --threads "$threads" \
         --build-threads "$threads" +incdir+"$registers" > "$build/$name.log" 2>&1 \
         && grep -qx "FOURSTATE PASS" "$build/$name.log"; then
        echo "PASS  four-state $name ($(grep -o '[0-9]* checks of the control outputs, [0-9]* of registers' "$build/$name.log"))"
    else
        echo "FAIL  four-state $name (see $build/$name.log)"
        grep -m 8 "Error\|ERROR\|error" "$build/$name.log" || true
        failed=$((failed + 1))
    fi
done

# ----------------------------------------------------------------------------
# Self-test on a closed clock gate
# ----------------------------------------------------------------------------

# A copy of the engine whose clock gate is held closed must fail the register
# check, with registers behind that gate named.
closed=$build/closed_gate
mkdir -p "$closed"
sed '/srse_icg u_clock_gate (/,/);/ s/(clock_enable)/(1'"'"'b0)/' rtl/srse_engine.sv > "$closed/srse_engine.sv"
{
    rtl_files "$closed/srse_engine.sv"
    echo tests/fourstate/tb_reset_known.sv
} > "$closed/reset_known.f"
name=closed_gate,seed=1
if cmp -s rtl/srse_engine.sv "$closed/srse_engine.sv"; then
    echo "FAIL  four-state self-test: no clock gate u_clock_gate to close in rtl/srse_engine.sv"
    failed=$((failed + 1))
else
    poppy sim -f "$closed/reset_known.f" --top tb_reset_known --seed 1 --threads "$threads" \
        --build-threads "$threads" +incdir+"$registers" > "$closed/$name.log" 2>&1 || true
    unknown=$(grep -o '^[0-9]* register checks failed' "$closed/$name.log" | cut -d' ' -f1)
    if ! grep -qx "FOURSTATE PASS" "$closed/$name.log" \
         && grep -q 'register g_engine\[[0-9]\]\.u_engine\.[a-z_.]* unknown' "$closed/$name.log"; then
        echo "PASS  four-state self-test: engine clock gate held closed fails, ${unknown:-?} register checks"
        grep -m 3 'register g_engine' "$closed/$name.log" | sed 's/^/      /'
    else
        echo "FAIL  four-state self-test: the copy with a closed engine clock gate was not caught (see $closed/$name.log)"
        failed=$((failed + 1))
    fi
fi

exit $failed
