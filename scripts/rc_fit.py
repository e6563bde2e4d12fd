#!/usr/bin/env python3
"""Per-layer wire capacitance and resistance from an extracted SPEF.

Fits, over every routed signal net, the SPEF's total capacitance (and the sum
of its resistors) against the net's routed length per layer and its via
count, written by scripts/rc_fit.tcl. The result is what flow/layer_rc.tcl
carries. Usage: scripts/rc_fit.py LENGTHS SPEF
"""
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def fail(message):
    print(f"RC FIT FAIL: {message}")
    sys.exit(1)


def read_spef(path):
    names, caps, res = {}, {}, {}
    c_unit = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                c_unit = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif key.startswith("*") and key[1:].isdigit() and len(fields) == 2 and net is None:
                names[key] = fields[1]
            elif key == "*D_NET":
                net = names.get(fields[1], fields[1]).replace("\\", "")
                caps[net] = float(fields[2])
                res[net] = 0.0
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                section = None
            elif section == "*RES" and len(fields) >= 4:
                res[net] += float(fields[3])
    if c_unit is None or not caps:
        fail(f"{path} has no capacitance unit or no nets")
    return {n: c * c_unit for n, c in caps.items()}, res


def main():
    if len(sys.argv) != 3:
        fail("usage: rc_fit.py LENGTHS SPEF")
    caps, res = read_spef(sys.argv[2])
    rows, cap, ohm = [], [], []
    with open(sys.argv[1]) as lengths:
        for line in lengths:
            fields = line.split()
            name = fields[0].replace("\\", "")
            values = dict(zip(fields[1::2], fields[2::2]))
            if name not in caps or "VIA" not in values:
                continue
            rows.append([float(values.get(layer, 0)) for layer in LAYERS] + [float(values["VIA"])])
            cap.append(caps[name])
            ohm.append(res[name])
    if len(rows) < 1000:
        fail(f"only {len(rows)} nets matched between the two files")
    x = np.array(rows)
    c_fit = np.linalg.lstsq(x, np.array(cap), rcond=None)[0]
    r_fit = np.linalg.lstsq(x, np.array(ohm), rcond=None)[0]
    print(f"{len(rows)} nets matched")
    print(f"{'layer':8s} {'fF/um':>8s} {'ohm/um':>8s}")
    for layer, c, r in zip(LAYERS, c_fit, r_fit):
        print(f"{layer:8s} {c:8.4f} {r:8.4f}")
    print(f"{'via':8s} {c_fit[-1]:8.4f} {r_fit[-1]:8.4f}  (per cut)")
    total = x[:, :-1].sum(axis=1)
    long = total > 200
    print(f"nets over 200 um: {np.sum(long)}, {np.mean(np.array(cap)[long] / total[long]):.4f} fF/um with vias")
    print(f"vias per um: {x[:, -1].sum() / total.sum():.4f} over all nets, "
          f"{x[total > 500, -1].sum() / total[total > 500].sum():.4f} over nets above 500 um")
    print("RC FIT DONE")


main()
