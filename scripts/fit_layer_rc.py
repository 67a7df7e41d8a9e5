#!/usr/bin/env python3
"""Fits wire capacitance per routing layer to an extraction, for the flow's estimates.

Usage: fit_layer_rc.py ROUTED.def EXTRACTED.spef
"""
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
PLATFORM_PF_PER_UM = [1.69121e-4, 1.82832e-4, 1.66454e-4, 8.57431e-5]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def routed_lengths(def_path):
    lengths = {}
    units = 1000.0
    inside = False
    net = None
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- "):
            net = text.split()[1].replace("\\", "")
            lengths[net] = dict.fromkeys(LAYERS, 0.0)
            continue
        match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s*(.*)", text)
        if not match or net is None or match.group(1) not in LAYERS:
            continue
        if "RECT" in match.group(2) or "SHAPE" in match.group(2):
            continue
        last_x = last_y = None
        for x, y in POINT.findall(match.group(2)):
            x = last_x if x == "*" else float(x)
            y = last_y if y == "*" else float(y)
            if last_x is not None:
                lengths[net][match.group(1)] += (abs(x - last_x) + abs(y - last_y)) / units
            last_x, last_y = x, y
    return lengths


def extracted_caps(spef_path):
    names = {}
    caps = {}
    for line in open(spef_path):
        if line.startswith("*") and line[1:2].isdigit() and not line.startswith("*D_NET"):
            key, name = line.split(None, 1)
            names[key] = name.strip().replace("\\", "")
        elif line.startswith("*D_NET"):
            _, key, cap = line.split()
            caps[names.get(key, key)] = float(cap)
    return caps


def main():
    lengths = routed_lengths(sys.argv[1])
    caps = extracted_caps(sys.argv[2])

    # nets over 50 um, where the wire outweighs the pins
    rows = []
    totals = []
    for net, by_layer in lengths.items():
        if net in caps and sum(by_layer.values()) >= 50.0:
            rows.append([by_layer[layer] for layer in LAYERS])
            totals.append(caps[net])
    lengths_um = np.array(rows)
    caps_pf = np.array(totals)
    fitted, *_ = np.linalg.lstsq(lengths_um, caps_pf, rcond=None)
    error = np.median(np.abs(lengths_um @ fitted - caps_pf) / caps_pf)
    platform = np.median(caps_pf / (lengths_um @ np.array(PLATFORM_PF_PER_UM)))

    print(f"{len(caps_pf)} nets, median error {100 * error:.1f}%, extracted over platform estimate {platform:.2f}")
    for layer, value in zip(LAYERS, fitted):
        print(f"set_layer_rc -layer {layer} -capacitance {value:.4g}")


if __name__ == "__main__":
    main()
