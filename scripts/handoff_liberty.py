#!/usr/bin/env python3
"""Read-back of the hand-off's two Liberty models of fsa_chip.

Each model must name the corner's voltage and temperature, hold one cell
fsa_chip, and give every delay table numbers. The two must hold the same
timing arcs, and on each arc the fast model's mean delay must lie below the
slow model's: a fast view written in a session with the slow corner loaded
takes the slow corner's delays, which would hide hold misses at the top.

Usage: scripts/handoff_liberty.py SLOW_LIB FAST_LIB
Prints PASS or FAIL lines for liberty_slow, liberty_fast and liberty_corners
and exits non-zero on any FAIL.
"""
import re
import sys

CORNERS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")
HEADER = re.compile(r'^\s*([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*([A-Za-z_][\w]*)\s*:\s*(.*?)\s*;\s*$')
VALUES = re.compile(r'^\s*values\s*\((.*)\)\s*;\s*$')


class LibertyError(Exception):
    pass


def read(path):
    """Return (attributes of the library group, cell names, arcs), where arcs
    maps (pin, related pin, timing type, timing sense, table) to the list of
    its values."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error}")
    stack = []
    library = {}
    cells = []
    arcs = {}
    timing = {}
    values_text = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if values_text is not None:
            values_text += text
            if text.endswith(");"):
                line, text, values_text = "values(" + values_text, "values(" + values_text, None
            else:
                continue
        if not text or text.startswith("/*") or text.startswith("*"):
            continue
        match = HEADER.match(line)
        if match:
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            if match.group(1) == "cell":
                cells.append(stack[-1][1])
            if match.group(1) == "timing":
                timing = {}
            continue
        if text == "}":
            if not stack:
                raise LibertyError(f"{path}:{number}: unbalanced '}}'")
            stack.pop()
            continue
        if text.startswith("values(") or text.startswith("values ("):
            if not text.endswith(");"):
                values_text = text[text.index("(") + 1:]
                continue
            match = VALUES.match(text)
            group = stack[-1][0] if stack else ""
            if group in TABLES and len(stack) >= 2 and stack[-2][0] == "timing":
                pins = [name for kind, name in stack if kind in ("pin", "bus")]
                entries = [entry.strip() for entry in match.group(1).replace('"', ' ').split(",")]
                try:
                    table = [float(entry) for entry in entries if entry]
                except ValueError:
                    raise LibertyError(f"{path}:{number}: values that are not numbers")
                if not table:
                    raise LibertyError(f"{path}:{number}: empty table")
                key = ("/".join(pins), timing.get("related_pin", ""), timing.get("timing_type", ""),
                       timing.get("timing_sense", ""), group)
                arcs.setdefault(key, []).extend(table)
            continue
        match = ATTRIBUTE.match(line)
        if match:
            value = match.group(2).strip('"')
            if len(stack) == 1 and stack[0][0] == "library":
                library[match.group(1)] = value
            elif stack and stack[-1][0] == "timing":
                timing[match.group(1)] = value
            continue
        # Other statements (complex attributes such as index_1 or
        # capacitive_load_unit) carry nothing that is checked here
    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open at the end")
    return library, cells, arcs


def main():
    if len(sys.argv) != 3:
        print("usage: handoff_liberty.py SLOW_LIB FAST_LIB")
        return 2
    failed = False
    models = {}
    for corner, path in zip(("slow", "fast"), sys.argv[1:]):
        try:
            library, cells, arcs = read(path)
        except LibertyError as error:
            print(f"FAIL liberty_{corner}: {error}")
            failed = True
            continue
        voltage, temperature = CORNERS[corner]
        problems = []
        try:
            if abs(float(library.get("nom_voltage", "nan")) - voltage) > 1e-6:
                problems.append(f"nom_voltage {library.get('nom_voltage')}, not {voltage}")
            if abs(float(library.get("nom_temperature", "nan")) - temperature) > 1e-6:
                problems.append(f"nom_temperature {library.get('nom_temperature')}, not {temperature}")
        except ValueError:
            problems.append("nom_voltage or nom_temperature is not a number")
        if cells != ["fsa_chip"]:
            problems.append(f"cells {cells}, not one fsa_chip")
        if not arcs:
            problems.append("no delay tables")
        if problems:
            print(f"FAIL liberty_{corner}: " + "; ".join(problems))
            failed = True
        else:
            print(f"PASS liberty_{corner}: cell fsa_chip at {voltage} V and {temperature} C, "
                  f"{len(arcs)} tables")
            models[corner] = arcs
    if len(models) == 2:
        slow, fast = models["slow"], models["fast"]
        only = set(slow) ^ set(fast)
        delays = [key for key in slow if key in fast and key[4] in ("cell_rise", "cell_fall")]
        not_faster = [key for key in delays
                      if sum(fast[key]) / len(fast[key]) >= sum(slow[key]) / len(slow[key])]
        if only:
            print(f"FAIL liberty_corners: {len(only)} tables in one model only, "
                  f"such as {sorted(only)[0]}")
            failed = True
        elif not delays:
            print("FAIL liberty_corners: no delay tables to compare")
            failed = True
        elif not_faster:
            key = not_faster[0]
            print(f"FAIL liberty_corners: {len(not_faster)} of {len(delays)} delay tables are not "
                  f"faster in the fast model, such as {key[0]} from {key[1]} ({key[4]})")
            failed = True
        else:
            ratio = max(sum(fast[key]) / sum(slow[key]) for key in delays)
            print(f"PASS liberty_corners: {len(delays)} delay tables, each faster in the fast model "
                  f"(at most {ratio:.2f} of the slow mean)")
    else:
        print("FAIL liberty_corners: a model could not be read")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
