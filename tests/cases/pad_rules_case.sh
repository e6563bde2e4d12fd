#!/usr/bin/env bash
# One input pad as the main level places it: the flow platform's
# bondpad_70x70 at (5, -70) um under sg13g2_IOPadIn. The pad rules must fail
# on it with Pad.kR, Pad.d1R and Pad.fR markers.
# Usage: tests/cases/pad_rules_case.sh OUTPUT_DIR
set -uo pipefail
out=$1
gds_dir=$FLOW_HOME/platforms/ihp-sg13g2/gds
mkdir -p "$out"

python3 - "$gds_dir/sg13g2_io.gds" "$gds_dir/bondpad_70x70.gds" "$out/pad_case.gds" <<'EOF' || { echo "CASE FAIL: no layout"; exit 1; }
import sys
import klayout.db as db

io_gds, bondpad_gds, output = sys.argv[1:4]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pad_case")
for path, name, offset in [(io_gds, "sg13g2_IOPadIn", db.DVector(0, 0)),
                           (bondpad_gds, "bondpad_70x70", db.DVector(5, -70))]:
    source = db.Layout()
    source.read(path)
    cell = layout.create_cell(name)
    cell.copy_tree(source.cell(name))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(offset)))
layout.write(output)
EOF

# The core box lies beyond the pad, so the whole layout is checked
scripts/pad_rules.sh "$out/pad_case.gds" pad_case "1000 1000 1100 1100" "$out/rules" > "$out/pad_rules.log" 2>&1
status=$?
cat "$out/pad_rules.log"
[ $status -ne 0 ] || { echo "CASE FAIL: the pad rules passed the platform bond pad"; exit 1; }
for rule in Pad.kR Pad.d1R Pad.fR_M2; do
  awk -v rule=$rule '$1 == rule && $2 > 0 { found = 1 } END { exit !found }' "$out/pad_rules.log" \
    || { echo "CASE FAIL: no $rule marker"; exit 1; }
done
echo "CASE PASS: the pad rules failed the platform bond pad"
