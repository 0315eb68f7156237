#!/bin/bash
# ============================================================================
# window_copies.sh : window unit copies for the cut order proof
# ============================================================================

set -eu
source_file=$1
out=$2
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Reference copy, cut state on extra ports
# ----------------------------------------------------------------------------

ports='output logic                  busy,\n'
ports+='  output logic                  probe_walking,\n'
ports+='  output logic                  probe_cutting,\n'
ports+='  output logic [3:0]            probe_cut_user,\n'
ports+='  output logic [5:0]            probe_cut_tap,\n'
ports+='  output logic [3:0]            probe_cut_valid,\n'
ports+='  output logic [2:0][5:0]       probe_tap_line,\n'
ports+='  output logic [2:0][3:0]       probe_user_line,\n'
ports+='  output logic [4:0]            probe_waiting,\n'
ports+='  output logic [4:0]            probe_stored'

probes='  assign probe_walking   = walking;\n'
probes+='  assign probe_cutting   = cutting;\n'
probes+='  assign probe_cut_user  = cut_user;\n'
probes+='  assign probe_cut_tap   = cut_tap;\n'
probes+='  assign probe_cut_valid = cut_valid;\n'
probes+='  assign probe_tap_line  = cut_tap_line;\n'
probes+='  assign probe_user_line = cut_user_line;\n'
probes+='  assign probe_waiting   = waiting;\n'
probes+='  assign probe_stored    = stored;\n\nendmodule'

sed -e "s/^module srse_window (/module window_ref (/" \
    -e "s/^  output logic                  busy\$/  $ports/" \
    -e "s/^endmodule/$probes/" \
    "$source_file" > "$out/window_ref.sv"

# ----------------------------------------------------------------------------
# Mutant copy, bit 5 of the cut_tap register output inverted
# ----------------------------------------------------------------------------

sed -e "s/^module window_ref (/module window_mut (/" \
    -e "s/^  logic \[5:0\]        cut_tap;/&\n  logic [5:0]        cut_tap_q;\n  assign cut_tap = cut_tap_q ^ 6'b100000;/" \
    -e "s/^\(      \|        \)cut_tap  <= '0;/\1cut_tap_q <= '0;/" \
    -e "s/^        cut_tap <= cut_tap + 6'd1;/        cut_tap_q <= cut_tap + 6'd1;/" \
    "$out/window_ref.sv" > "$out/window_mut.sv"

# Every pattern must have matched, or the proof would compare the wrong copies.
changed=$(diff "$out/window_ref.sv" "$out/window_mut.sv" | grep -c '^>' || true)
probed=$(grep -c 'probe_' "$out/window_ref.sv" || true)
if [ "$changed" -ne 6 ] || [ "$probed" -ne 18 ]; then
  echo "window_copies.sh: $changed changed lines, $probed probe lines; the unit's source no longer matches" >&2
  exit 1
fi
