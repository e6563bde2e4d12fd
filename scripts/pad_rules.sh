#!/usr/bin/env bash
# Kit pad rules, recommended rules on, on the pad ring of a chip GDS
# Usage: [NUM_CORES=N] scripts/pad_rules.sh GDS TOP_CELL "X1 Y1 X2 Y2" OUTPUT_DIR
# The box is the core area in um. Everything outside it goes through the
# kit's maximal deck and through the pad and passivation tables of its main
# deck. Both decks run in deep mode, so a marker inside a repeated cell can
# be counted once for all the pads that share its context; the verdict asks
# for none, which is the same either way.
set -uo pipefail

fail() {
  echo "PAD RULES FAIL: $*"
  exit 1
}

[ $# -eq 4 ] || fail "usage: $0 GDS TOP_CELL \"X1 Y1 X2 Y2\" OUTPUT_DIR"
gds=$1
top=$2
core=$3
out=$4
threads=${NUM_CORES:-4}
drc=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc
[ -s "$gds" ] || fail "cannot read $gds"
[ "$(wc -w <<< "$core")" -eq 4 ] || fail "core box needs four numbers: $core"
for deck in "$drc/rule_decks/sg13g2_maximal.drc" "$drc/ihp-sg13g2.drc"; do
  [ -r "$deck" ] || fail "cannot read $deck"
done
command -v klayout >/dev/null || fail "klayout not found"
mkdir -p "$out" || fail "cannot make $out"
gds=$(realpath "$gds")
out=$(realpath "$out")
rm -f "$out"/*.lyrdb

# Pad ring
# The maximal deck derives every layer of the whole chip before its first
# rule and has no switch that limits it to the pad rules. On the main level's
# chip it had not reached its first rule after 65 minutes and 10 GB, so only
# the ring outside the core box, which holds every pad, is checked.
python3 - "$gds" "$top" $core "$out/ring.gds" > "$out/ring.log" 2>&1 <<'EOF' || fail "ring clip (see $out/ring.log)"
import sys
import klayout.db as db

gds, top, left, bottom, right, upper, output = sys.argv[1], sys.argv[2], *map(float, sys.argv[3:7]), sys.argv[7]
layout = db.Layout()
layout.read(gds)
if not layout.has_cell(top):
    sys.exit(f"no cell {top} in {gds}")
chip = layout.cell(top)
die = chip.bbox()
core = db.DBox(left, bottom, right, upper).to_itype(layout.dbu) & die
if core.empty():
    strips = [die]
else:
    strips = [db.Box(die.left, die.bottom, die.right, core.bottom),
              db.Box(die.left, core.top, die.right, die.top),
              db.Box(die.left, core.bottom, core.left, core.top),
              db.Box(core.right, core.bottom, die.right, core.top)]
    strips = [strip for strip in strips if strip.area() > 0]
ring = layout.create_cell(top + "_ring")
for index in layout.multi_clip(chip.cell_index(), strips):
    ring.insert(db.CellInstArray(index, db.Trans()))
options = db.SaveLayoutOptions()
options.add_cell(ring.cell_index())
layout.write(output, options)
print(f"{ring.name}: {len(strips)} strips outside {core}, die {die}")
EOF

# Maximal deck
# The filler and latch-up rules are the deck's own switches and hold no pad
# rule; they are off to save time.
start=$SECONDS
klayout -b -r "$drc/rule_decks/sg13g2_maximal.drc" \
  -rd input="$out/ring.gds" -rd topcell="${top}_ring" \
  -rd report="$out/maximal.lyrdb" -rd log="$out/maximal.log" \
  -rd run_mode=deep -rd threads="$threads" -rd no_recommended=false \
  -rd fillerRules=false -rd latchUpRules=false > "$out/maximal.out" 2>&1 \
  || fail "maximal deck (see $out/maximal.out)"
echo "maximal deck: $((SECONDS - start)) s"

# Pad and passivation tables of the main deck (Pad.fR, Pad.i, Pad.m, Pas)
start=$SECONDS
klayout -b -r "$drc/ihp-sg13g2.drc" \
  -rd input="$out/ring.gds" -rd topcell="${top}_ring" \
  -rd report="$out/main_pad.lyrdb" -rd log="$out/main_pad.log" \
  -rd run_mode=deep -rd threads="$threads" -rd no_recommended=false \
  -rd tables="pad passiv" -rd no_feol=true -rd no_beol=true -rd no_forbidden=true -rd no_pin=true \
  > "$out/main_pad.out" 2>&1 \
  || fail "main deck pad tables (see $out/main_pad.out)"
echo "main deck, pad tables: $((SECONDS - start)) s"

# Markers by rule
# KLayout exits with 0 even when it cannot save a report, so a missing or
# unreadable report is caught here.
python3 - "$out/maximal.lyrdb" "$out/main_pad.lyrdb" <<'EOF'
import collections
import re
import sys
import klayout.rdb as rdb

counts = collections.Counter()
found = set()
others = collections.Counter()
for path in sys.argv[1:]:
    report = rdb.ReportDatabase("")
    try:
        report.load(path)
    except Exception as error:
        sys.exit(f"PAD RULES FAIL: cannot read {path}: {error}")
    names = {category.rdb_id(): category.name() for category in report.each_category()}
    found.update(names.values())
    for item in report.each_item():
        name = names[item.category_id()]
        if re.match(r"Pa[ds]", name):
            counts[name] += 1
        else:
            others[name] += 1

judged = ["Pad.kR", "Pad.d1R"] + [f"Pad.fR_{metal}" for metal in ("M1", "M2", "M3", "M4", "M5", "TM1", "TM2")]
missing = [rule for rule in judged if rule not in found]
if missing:
    sys.exit("PAD RULES FAIL: not in the reports: " + " ".join(missing))
for rule in sorted(name for name in found if re.match(r"Pa[ds]", name)):
    print(f"{rule:12s} {counts[rule]:8d}")
# The cut along the core box gives most of these
print(f"other rules  {sum(others.values()):8d} in {len(others)} rules, not judged here")
bad = sum(counts[rule] for rule in judged)
print("PAD RULES PASS" if bad == 0 else f"PAD RULES FAIL: {bad} markers of Pad.kR, Pad.d1R and Pad.fR")
sys.exit(0 if bad == 0 else 1)
EOF
