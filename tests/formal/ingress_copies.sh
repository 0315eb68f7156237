#!/bin/bash
# ============================================================================
# ingress_copies.sh : router copies for the clock gate proof
# ============================================================================

set -eu
source_file=$1
out=$2
mutant=${3:-gate}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Reference copy, clock gates as enables
# ----------------------------------------------------------------------------

# A flop behind a latch-based gate takes an edge exactly when the enable is
# high at the rising clock edge, so each gated block becomes a block on
# core_clk under the same enable. The gate cells are left unconnected.
sed -e "s/^module srse_ingress\$/module ingress_ref/" \
    -e "s/^\( *\)always_ff @(posedge gated_clk) begin\$/\1always_ff @(posedge core_clk) if (clock_enable) begin/" \
    -e "s/^\( *\)always_ff @(posedge slot_clk) begin\$/\1always_ff @(posedge core_clk) if (clock_enable \&\& slot_write) begin/" \
    "$source_file" > "$out/ingress_ref.sv"

gated=$(grep -c '@(posedge core_clk) if (clock_enable' "$out/ingress_ref.sv" || true)
left=$(grep -c '@(posedge gated_clk)\|@(posedge slot_clk)' "$out/ingress_ref.sv" || true)
if [ "$gated" -ne 16 ] || [ "$left" -ne 0 ]; then
  echo "ingress_copies.sh: $gated gated blocks, $left left; the router's source no longer matches" >&2
  exit 1
fi

# ----------------------------------------------------------------------------
# Mutant copy
# ----------------------------------------------------------------------------

# gate: the configuration term of the router's clock enable held at 1, so
# the gate never closes. events: the two event terms taken out of the
# enable, so a drop or discard pulse, which is read without a valid flag,
# can be left standing when the gate closes behind it. The second one is a
# check of the proof and must fail it.
case $mutant in
  gate) edit="s/| (cfg_valid != '0)\$/| 1'b1/" ;;
  events) edit="s/| sym_valid | drop_event | discard_event;\$/| sym_valid;/" ;;
  *)
    echo "ingress_copies.sh: unknown mutant $mutant" >&2
    exit 1
    ;;
esac

sed -e "s/^module ingress_ref\$/module ingress_mut/" -e "$edit" \
    "$out/ingress_ref.sv" > "$out/ingress_mut.sv"

# The pattern must have matched, or the proof would compare equal copies.
changed=$(diff "$out/ingress_ref.sv" "$out/ingress_mut.sv" | grep -c '^>' || true)
if [ "$changed" -ne 2 ]; then
  echo "ingress_copies.sh: $changed changed lines; the router's source no longer matches" >&2
  exit 1
fi
