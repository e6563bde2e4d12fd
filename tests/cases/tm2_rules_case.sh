#!/usr/bin/env bash
# Two TopMetal2 lines 10 um wide and 100 um long, drawn 4.0 um apart and
# then 5.0 um apart. The TopMetal2 rules must fail on the first with a
# TM2.bR marker and pass the second.
# Usage: tests/cases/tm2_rules_case.sh OUTPUT_DIR
set -uo pipefail
out=$1
mkdir -p "$out"

for gap in 4.0 5.0; do
  python3 - "$gap" "$out/tm2_case_$gap.gds" <<'PY' || { echo "CASE FAIL: no layout"; exit 1; }
import sys
import klayout.db as db

gap, output = float(sys.argv[1]), sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
topmetal2 = layout.layer(134, 0)
top.shapes(topmetal2).insert(db.DBox(0, 0, 100, 10))
top.shapes(topmetal2).insert(db.DBox(0, 10 + gap, 100, 20 + gap))
layout.write(output)
PY
  scripts/tm2_rules.sh "$out/tm2_case_$gap.gds" tm2_case "$out/rules_$gap" > "$out/tm2_rules_$gap.log" 2>&1
  eval "status_${gap%.0}=$?"
  cat "$out/tm2_rules_$gap.log"
done
[ "$status_4" -ne 0 ] || { echo "CASE FAIL: the TopMetal2 rules passed lines 4.0 um apart"; exit 1; }
awk '$1 == "TM2.bR" && $2 > 0 { found = 1 } END { exit !found }' "$out/tm2_rules_4.0.log" \
  || { echo "CASE FAIL: no TM2.bR marker on lines 4.0 um apart"; exit 1; }
[ "$status_5" -eq 0 ] || { echo "CASE FAIL: the TopMetal2 rules failed lines 5.0 um apart"; exit 1; }
echo "CASE PASS: the TopMetal2 rules failed lines 4.0 um apart and passed them 5.0 um apart"
