#!/usr/bin/env python3
# ============================================================================
# fit_wire_model.py : layer RC fitted to extracted parasitics
# ============================================================================
"""Fit capacitance and resistance per unit length of each routing layer.

Reads the routed DEF (wire length per layer and via count of each net), the
net capacitances written by wire_model.tcl and the resistors of the SPEF,
and prints the least-squares values that flow/layer_rc.tcl is written from.
"""

import re
import sys
from collections import Counter

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def plain(name):
    return name.replace("\\", "")


def routed_lengths(def_path):
    nets = {}
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("NETS"):
                break
        counts = None
        for line in lines:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                counts = Counter()
                nets[plain(text.split()[1])] = counts
                continue
            match = re.match(r"(\+ ROUTED|NEW) (\S+) (.*)", text)
            if not match or "RECT" in match.group(3):
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(3))
            if re.search(r"\)\s+[A-Za-z]\w*\s*;?$", match.group(3)):
                counts["vias"] += 1
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    counts[match.group(2)] += (abs(nx - x) + abs(ny - y)) / 1000.0
                x, y = nx, ny
    return nets


def resistances(spef_path):
    names, total, net, section = {}, {}, None, None
    with open(spef_path) as lines:
        for line in lines:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                key = line.split()[1]
                net = plain(names.get(key, key))
                total[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CONN") or line.startswith("*CAP"):
                section = None
            elif section == "map" and line.startswith("*"):
                parts = line.split(None, 1)
                if len(parts) == 2:
                    names[parts[0]] = parts[1].strip()
            elif section == "res":
                parts = line.split()
                if len(parts) >= 4:
                    total[net] += float(parts[3])
    return total


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: fit_wire_model.py ROUTED.def CAPACITANCE.tsv PARASITICS.spef")
    lengths = routed_lengths(sys.argv[1])
    capacitance = {}
    with open(sys.argv[2]) as lines:
        for line in lines:
            name, value = line.rstrip("\n").split("\t")
            capacitance[plain(name)] = float(value) * 1e12
    ohms = resistances(sys.argv[3])

    names = [name for name in lengths if name in capacitance]
    if not names:
        sys.exit("fit_wire_model: no net of the DEF has a capacitance")
    rows = numpy.array([[lengths[name].get(layer, 0.0) for layer in LAYERS] for name in names])
    loads = numpy.array([capacitance[name] for name in names])
    per_um = numpy.linalg.lstsq(rows, loads, rcond=None)[0]

    matched = [name for name in names if name in ohms]
    rows_r = numpy.array([[lengths[name].get(layer, 0.0) for layer in LAYERS[:4]] + [lengths[name]["vias"]]
                          for name in matched])
    fit_r = numpy.linalg.lstsq(rows_r, numpy.array([ohms[name] for name in matched]), rcond=None)[0]

    print(f"nets fitted: {len(names)} for capacitance, {len(matched)} for resistance")
    print(f"{'layer':<10} {'length (um)':>12} {'C (pF/um)':>11} {'R (ohm/um)':>11}")
    for index, layer in enumerate(LAYERS):
        length = rows[:, index].sum()
        resistance = f"{fit_r[index]:11.3f}" if index < 4 else f"{'':>11}"
        print(f"{layer:<10} {length:12.0f} {per_um[index]:11.3e} {resistance}")
    print(f"{'via':<10} {'':>12} {'':>11} {fit_r[4]:11.1f}")


if __name__ == "__main__":
    main()
