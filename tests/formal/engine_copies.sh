#!/bin/bash
# ============================================================================
# engine_copies.sh : engine sources for the report condition proof
# ============================================================================

set -eu
rtl=$1
out=$2
mkdir -p "$out"

# The concurrent simulation checks of the engine and the divider are left
# out, because the proof's reader takes no SVA properties.
for unit in srse_pkg srse_icg srse_neighbours srse_read_issue srse_first_path srse_divider srse_engine; do
  sed -e '/^  assert property (/d' "$rtl/$unit.sv" > "$out/$unit.sv"
done

# A divider that takes 15 steps for the fraction as for lambda puts the
# fraction behind the first-path words. The proof must fail on it.
sed -e "s/steps_left    <= fraction ? 4'd7 : 4'd15;/steps_left    <= 4'd15;/" \
    "$out/srse_divider.sv" > "$out/srse_divider_slow.sv"

removed=$(cat "$rtl"/srse_{engine,divider}.sv | grep -c '^  assert property (' || true)
left=$(cat "$out"/*.sv | grep -c 'assert property' || true)
slowed=$(diff "$out/srse_divider.sv" "$out/srse_divider_slow.sv" | grep -c '^>' || true)
if [ "$removed" -ne 2 ] || [ "$left" -ne 0 ] || [ "$slowed" -ne 1 ]; then
  echo "engine_copies.sh: $removed checks found, $left left; the engine's source no longer matches" >&2
  exit 1
fi
