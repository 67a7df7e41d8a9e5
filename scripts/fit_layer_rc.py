#!/usr/bin/env python3
"""Fits wire capacitance per routing layer to an extraction, for the flow's estimates.

Usage: fit_layer_rc.py ROUTED.def EXTRACTED.spef TECH.lef OUTPUT.tcl [--top]

Writes the layer file for each corner: the fitted capacitance scaled by the corner's
spread of the kit's extraction rules, the platform's metal resistance, and the cut
resistance of the technology LEF. With --top the routed design is the top level, whose
signals also use TopMetal1: that layer is fitted too, with the technology LEF's sheet
resistance over its width.
"""
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
PLATFORM_PF_PER_UM = [1.69121e-4, 1.82832e-4, 1.66454e-4, 8.57431e-5]
PLATFORM_KOHM_PER_UM = {"Metal1": 8.54576e-3, "Metal2": 2.53519e-3, "Metal3": 1.54329e-3,
                        "Metal4": 6.31424e-4, "Metal5": 6.84051e-4}
CORNER_SCALES = {"slow": 1.12, "fast": 0.88}
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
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


def sheet_resistance(lef_path, wanted):
    layer = None
    sheet = width = None
    for line in open(lef_path):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif layer == wanted and words[:2] == ["RESISTANCE", "RPERSQ"]:
            sheet = float(words[2])
        elif layer == wanted and words[:1] == ["WIDTH"] and width is None:
            width = float(words[1])
    return sheet / width / 1000.0


def cut_resistances(lef_path):
    found = {}
    layer = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RESISTANCE"] and layer in CUTS and words[1] != "RPERSQ":
            found[layer] = float(words[1])
    return found


def main():
    def_path, spef_path, lef_path, output_path = sys.argv[1:5]
    level = "partition"
    if sys.argv[5:6] == ["--top"]:
        level = "top"
        LAYERS.append("TopMetal1")
        PLATFORM_PF_PER_UM.append(None)
        PLATFORM_KOHM_PER_UM["TopMetal1"] = sheet_resistance(lef_path, "TopMetal1")
    lengths = routed_lengths(def_path)
    caps = extracted_caps(spef_path)
    cuts = cut_resistances(lef_path)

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
    platform_layers = [index for index, value in enumerate(PLATFORM_PF_PER_UM) if value is not None]
    platform_pf = np.array([PLATFORM_PF_PER_UM[index] for index in platform_layers])
    platform_rows = lengths_um[:, platform_layers]
    covered = platform_rows.sum(axis=1) == lengths_um.sum(axis=1)
    platform = np.median(caps_pf[covered] / (platform_rows[covered] @ platform_pf))

    summary = (f"{len(caps_pf)} nets over 50 um, median error {100 * error:.1f}%, "
               f"extracted over the platform's estimate {platform:.2f}")
    print(summary)

    lines = [f"# Generated by scripts/fit_layer_rc.py from the routed {level} ({def_path.split('/')[-1]}) and",
             f"# its extraction with the kit's rules: {summary}.",
             "# Capacitance per corner follows the spread of the kit's extraction rules. Metal",
             "# resistance is the platform's, cut resistance the technology LEF's."]
    for corner, scale in CORNER_SCALES.items():
        lines.append("")
        lines.append(f"# {corner}")
        lines.append(f"set_layer_rc -corner {corner} -layer Metal1 -resistance {PLATFORM_KOHM_PER_UM['Metal1']:.6g} -capacitance 1e-10")
        for layer, value in zip(LAYERS, fitted):
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {PLATFORM_KOHM_PER_UM[layer]:.6g} "
                         f"-capacitance {scale * value:.4g}")
        for cut in CUTS:
            lines.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {cuts[cut] / 1000.0:.4g}")
        lines.append(f"set_wire_rc -corner {corner} -signal -layer Metal3")
        lines.append(f"set_wire_rc -corner {corner} -clock -layer Metal5")
    with open(output_path, "w") as output:
        output.write("\n".join(lines) + "\n")

if __name__ == "__main__":
    main()
