#!/usr/bin/env bash
# ============================================================================
# antenna_strict_deck.sh  --  strict copy of the kit's antenna deck
# ============================================================================
#
# scripts/antenna_strict_deck.sh OUT.drc
#
# The kit's deck takes any diffusion on a whole net as the gate's diode, so
# a gate that a driver reaches only through a higher metal passes on its
# lower metals. The copy counts a diode only where it is joined at the
# layer under test, and holds every gate to the limit without a diode.
set -euo pipefail

deck=$1
rules=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$rules/antenna.drc
test -f "$kit_deck" || { echo "no kit antenna deck $kit_deck"; exit 1; }

# ---- edit ------------------------------------------------------------------
# script_dir is set, since the copy finds the kit's rule values from it.
mkdir -p "$(dirname "$deck")"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$rules'|" "$kit_deck" > "$deck.new"

# ---- exactly the four lines changed ----------------------------------------
# A kit version that no longer matches one of the expressions would give the
# stock deck back under the strict name, so the copy is refused then.
expected=(
  "diode_presence = evaluate_nets(gate, { 'd' => diode }, \"put('has_diode', 0)\")"
  "{ \"d\" => diode, var => eval(layer.to_s) },"
  "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""
  "script_dir = '$rules'"
)
changes=$(diff "$kit_deck" "$deck.new" | sed -n 's/^> *//p' || true)
removed=$(diff "$kit_deck" "$deck.new" | grep -c '^<' || true)
problem=
if [ "$removed" -ne ${#expected[@]} ]; then
  problem="$removed kit lines changed, expected ${#expected[@]}"
fi
for line in "${expected[@]}"; do
  if [ "$(printf '%s\n' "$changes" | grep -c -x -F -- "$line" || true)" -ne 1 ]; then
    problem="the edit did not give: $line"
  fi
done
if [ -n "$problem" ]; then
  echo "strict deck: $problem"
  diff "$kit_deck" "$deck.new" || true
  rm -f "$deck.new"
  exit 1
fi

mv "$deck.new" "$deck"
echo "strict deck $deck from $kit_deck"
