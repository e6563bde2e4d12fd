#!/usr/bin/env bash
# A hand-off folder with four broken views for the read-back to reject, the
# rest linked to the good views: the GDS without fill, the slow SPEF without
# the first net that has loads, the func SDC with an input delay on a port
# that does not exist (tgt_busy_n), and a fast Liberty model that is the slow
# one under the fast corner's voltage and temperature, as a fast view written
# with the slow corner loaded would be.
# Usage: tests/cases/handoff_cases.sh GOOD_HANDOFF_DIR OUTPUT_DIR
set -euo pipefail
good=$(realpath "$1")
out=$2
rm -rf "$out"
mkdir -p "$out/sdc" "$out/ir"
for view in $(cd "$good" && find . -type f -printf "%P\n"); do
  ln -s "$good/$view" "$out/$view"
done

rm "$out/fsa_chip.gds"
klayout -b -r tests/cases/handoff_unfilled.py -rd input="$good/fsa_chip.gds" -rd output="$out/fsa_chip.gds"

rm "$out/fsa_chip_slow.spef"
awk '
  /^\*D_NET/ && !done { held = $0; holding = 1; loads = 0; next }
  holding { held = held "\n" $0 }
  holding && /^\*I .* I / { loads++ }
  holding && /^\*END/ {
    holding = 0
    if (loads > 0) { done = 1; split(held, first, " "); removed = first[2]; next }
    print held; next
  }
  holding { next }
  { print }
  END { if (!done) exit 1; print "removed net " removed > "/dev/stderr" }
' "$good/fsa_chip_slow.spef" > "$out/fsa_chip_slow.spef"

rm "$out/sdc/fsa_chip_func.sdc"
cat "$good/sdc/fsa_chip_func.sdc" - > "$out/sdc/fsa_chip_func.sdc" <<'SDC'

# A port that the chip does not have
set_input_delay -clock core_clk -max 4.0 [get_ports tgt_busy_n]
SDC
rm "$out/fsa_chip_fast.lib"
sed -e 's/^\( *nom_voltage *:\).*/\1 1.32;/' -e 's/^\( *nom_temperature *:\).*/\1 -40.0;/' \
  "$good/fsa_chip_slow.lib" > "$out/fsa_chip_fast.lib"
grep -q 'nom_voltage *: 1.32;' "$out/fsa_chip_fast.lib" || { echo "fast model not rewritten"; exit 1; }
echo "wrote $out"
