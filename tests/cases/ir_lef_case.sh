#!/usr/bin/env bash
# The IR maps (scripts/ir_maps.tcl) take each layer's sheet and cut
# resistance from the kit's technology LEF, since the final database holds
# the platform's rewritten figures. They must stop when the LEF gives a layer
# no resistance or one that does not read as a number. The case writes two
# copies of the kit's LEF, one without Metal1's RESISTANCE line and one with
# Via2's value replaced by a word, and requires the script to stop with its
# message on each.
# Usage: tests/cases/ir_lef_case.sh DATABASE SPEF VIRUS_SAIF OUTPUT_DIR
set -euo pipefail
database=$1
spef=$2
saif=$3
out=$4
lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
mkdir -p "$out"
for file in "$database" "$spef" "$saif" "$lef"; do
  [ -s "$file" ] || { echo "cannot read $file"; exit 1; }
done

awk '/^LAYER Metal1/ { inside = 1 } inside && /^ *RESISTANCE/ { inside = 0; found = 1; next }
     { print } END { if (!found) exit 1 }' "$lef" > "$out/no_metal1.lef" ||
  { echo "no Metal1 resistance to remove in $lef"; exit 1; }
awk '/^LAYER Via2/ { inside = 1 } inside && /^ *RESISTANCE/ { sub(/RESISTANCE .*;/, "RESISTANCE twenty ;"); inside = 0; found = 1 }
     { print } END { if (!found) exit 1 }' "$lef" > "$out/bad_via2.lef" ||
  { echo "no Via2 resistance to break in $lef"; exit 1; }

failed=0
for case in "no_metal1:IR MAPS FAIL: no resistance for Metal1" "bad_via2:IR MAPS FAIL: unparsed resistance of Via2"; do
  name=${case%%:*}
  message=${case#*:}
  status=0
  IR_TECH_LEF=$out/$name.lef scripts/ir_maps.tcl "$database" "$spef" "$saif" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  if [ $status -ne 0 ] && grep -q "^$message" "$out/$name.log"; then
    echo "IR maps rejected $name.lef"
  else
    echo "IR maps did not reject $name.lef (exit $status)"; tail -5 "$out/$name.log"; failed=1
  fi
done
exit $failed
