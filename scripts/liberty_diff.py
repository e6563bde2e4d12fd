#!/usr/bin/env python3
"""Per-cell change of the timing tables between two revisions of a Liberty file."""
import re
import sys

TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
GROUP = re.compile(r'(\w+)\s*\(\s*"?([^"{)]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
RANGE = re.compile(r'(rise|fall)_capacitance_range\s*\(([^)]*)\)\s*;')
VALUES = re.compile(r'values\s*\(((?:[^)])*)\)\s*;')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:e-?\d+)?')


def tables(path, capacitances):
    text = open(path).read()
    result = {}
    stack = []
    position = 0
    while True:
        group = GROUP.search(text, position)
        close = text.find("}", position)
        if close < 0:
            break
        if group and group.start() < close:
            kind, name = group.group(1), group.group(2)
            stack.append({"kind": kind, "name": name, "attributes": {}})
            position = group.end()
            if kind in TABLES:
                end = text.find("}", position)
                values = VALUES.search(text, position, end)
                if values is None:
                    sys.exit(f"{path}: {kind} without values near offset {position}")
                cell = next((g["name"] for g in stack if g["kind"] == "cell"), None)
                pin = next((g["name"] for g in reversed(stack) if g["kind"] == "pin"), None)
                timing = next((g for g in reversed(stack) if g["kind"] == "timing"), None)
                if cell is not None and timing is not None:
                    key = (pin, timing["attributes"].get("related_pin"), timing["attributes"].get("timing_type", "combinational"),
                           timing["attributes"].get("timing_sense", ""), kind)
                    result.setdefault(cell, {})[key] = [float(v) for v in NUMBER.findall(values.group(1))]
        else:
            # attributes of the group that ends here
            if stack:
                for attribute in ATTRIBUTE.finditer(text, position, close):
                    stack[-1]["attributes"].setdefault(attribute.group(1), attribute.group(2))
                for bound in RANGE.finditer(text, position, close):
                    stack[-1]["attributes"][bound.group(1) + "_range"] = [float(v) for v in NUMBER.findall(bound.group(2))]
                group = stack.pop()
                cell = next((g["name"] for g in stack if g["kind"] == "cell"), None)
                if group["kind"] == "pin" and cell is not None:
                    for edge in ("rise", "fall"):
                        if edge + "_range" in group["attributes"]:
                            low, high = group["attributes"][edge + "_range"]
                            capacitances.setdefault(cell, {})[(group["name"], edge)] = (low, high)
            position = close + 1
            continue
        # attributes ahead of the next group or brace belong to the open group
        nxt = min(x for x in (text.find("{", position), text.find("}", position)) if x >= 0)
        for attribute in ATTRIBUTE.finditer(text, position, nxt):
            stack[-1]["attributes"].setdefault(attribute.group(1), attribute.group(2))
    return result


old_capacitance = {}
new_capacitance = {}
old = tables(sys.argv[1], old_capacitance)
new = tables(sys.argv[2], new_capacitance)
count = int(sys.argv[3]) if len(sys.argv) > 3 else 30
rows = []
for cell in sorted(set(old) | set(new)):
    if cell not in old or cell not in new:
        print(f"{cell}: in one file only")
        continue
    changes = []
    worst = (0.0, None)
    for key in sorted(set(old[cell]) | set(new[cell]), key=str):
        before = old[cell].get(key)
        after = new[cell].get(key)
        if before is None or after is None or len(before) != len(after):
            print(f"{cell} {key}: table missing or reshaped")
            continue
        for a, b in zip(before, after):
            if abs(a) > 1e-3:
                change = (b - a) / abs(a)
                changes.append(change)
                if abs(change) > abs(worst[0]):
                    worst = (change, key)
    if changes:
        rows.append((sum(changes) / len(changes), worst[0], len(changes), cell, worst[1]))

print(f"{len(rows)} cells compared, {sum(1 for row in rows if row[1] != 0.0)} with a changed table entry")
rows.sort(key=lambda row: -abs(row[0]))
print(f"{'cell':26s} {'mean':>8s} {'worst':>8s} {'entries':>7s}  worst table")
for mean, worst, entries, cell, key in rows[:count]:
    print(f"{cell:26s} {mean:+8.2%} {worst:+8.2%} {entries:7d}  {key}")

# Pin capacitance ranges: the timer takes the upper bound for setup and the
# lower one for hold
ranges = []
for cell in sorted(new_capacitance):
    for key, (low, high) in new_capacitance[cell].items():
        before = old_capacitance.get(cell, {}).get(key)
        if before is None:
            continue
        if (low, high) != before:
            ranges.append(((high - before[1]) / before[1], (low - before[0]) / before[0], cell, key))
print(f"{len(ranges)} pin capacitance ranges changed in {len(set(row[2] for row in ranges))} cells")
ranges.sort(key=lambda row: -max(abs(row[0]), abs(row[1])))
print(f"{'cell':26s} {'pin':8s} {'edge':4s} {'upper':>8s} {'lower':>8s}")
for upper, lower, cell, (pin, edge) in ranges[:count]:
    print(f"{cell:26s} {pin:8s} {edge:4s} {upper:+8.2%} {lower:+8.2%}")
