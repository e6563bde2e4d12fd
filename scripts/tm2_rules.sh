#!/usr/bin/env bash
# TopMetal2 wide-line space (the kit's rule TM2.bR) on a chip GDS
# Usage: [NUM_CORES=N] scripts/tm2_rules.sh GDS TOP_CELL OUTPUT_DIR
#
# Runs signoff/tm2_wide_space.drc, the deck that sign-off also runs as one of
# the project's own (that file says why the kit's deck cannot stand in), on
# the whole chip, and fails on any TM2.bR marker, on a deck that does not
# run and on a report that is missing or unreadable. The other recommended
# rules of the kit's main deck are Pad.fR (scripts/pad_rules.sh), MIM.gR and
# npn13G2.bR; the chip has no MIM capacitor and no npn transistor.
set -uo pipefail

fail() {
  echo "TM2 RULES FAIL: $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: $0 GDS TOP_CELL OUTPUT_DIR"
gds=$1
top=$2
out=$3
threads=${NUM_CORES:-4}
deck=$(dirname "$0")/../signoff/tm2_wide_space.drc
[ -s "$gds" ] || fail "cannot read $gds"
[ -r "$deck" ] || fail "cannot read $deck"
command -v klayout >/dev/null || fail "klayout not found"
mkdir -p "$out" || fail "cannot make $out"
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out"/tm2.lyrdb

start=$SECONDS
klayout -b -r "$deck" -rd input="$gds" -rd top_cell="$top" -rd report="$out/tm2.lyrdb" \
  -rd threads="$threads" > "$out/tm2.log" 2>&1 \
  || fail "TopMetal2 deck (see $out/tm2.log)"
echo "TopMetal2 deck: $((SECONDS - start)) s"
grep -m1 "^TopMetal2 polygons: [1-9]" "$out/tm2.log" || fail "no TopMetal2 count in $out/tm2.log"

# Markers by rule. KLayout exits with 0 even when it cannot save a report,
# so a missing or unreadable report is caught here.
python3 - "$out/tm2.lyrdb" <<'EOF'
import collections
import sys
import klayout.db  # binds the edge-pair values
import klayout.rdb as rdb

report = rdb.ReportDatabase("")
try:
    report.load(sys.argv[1])
except Exception as error:
    sys.exit(f"TM2 RULES FAIL: cannot read {sys.argv[1]}: {error}")
names = {category.rdb_id(): category.name() for category in report.each_category()}
if "TM2.bR" not in names.values():
    sys.exit("TM2 RULES FAIL: no TM2.bR category in the report")
counts = collections.Counter(names[item.category_id()] for item in report.each_item())
# A pair of wide lines gives one marker from each side, at the same place,
# so places are kept once each, in report order
places = {}
for item in report.each_item():
    if names[item.category_id()] != "TM2.bR":
        continue
    for value in item.each_value():
        if value.is_edge_pair():
            center = value.edge_pair().bbox().center()
            places[f"({center.x:.2f}, {center.y:.2f})"] = None
        else:
            places[value.to_s()] = None
        break
for rule in sorted(names.values()):
    print(f"{rule:10s} {counts[rule]:6d}")
distinct = list(places)
for place in distinct[:10]:
    print(f"TM2.bR at {place}")
bad = counts["TM2.bR"]
print("TM2 RULES PASS" if bad == 0 else f"TM2 RULES FAIL: {bad} TM2.bR markers at {len(distinct)} places")
sys.exit(0 if bad == 0 else 1)
EOF
