#!/usr/bin/env python3
"""Reads the reports of the strict antenna deck and fails on a net over the allowance.

Usage: antenna_report.py [--allowance 1.1] REPORT.lyrdb ...

Each item is a gate whose net breaks a ratio rule of the deck. A metal or via rule's
item is held to the rule's own limit times the allowance, and every other rule's item
fails outright. Items between the limit and the allowance are listed and stand.
"""
import re
import sys
import xml.etree.ElementTree as ET

METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "v1_ratio", "Via2": "v2_ratio", "Via3": "v3_ratio", "Via4": "v4_ratio",
        "TopVia1": "tv1_ratio", "TopVia2": "tv2_ratio"}


def limits(root):
    found = {}
    for category in root.find("categories").findall("category"):
        name = category.find("name").text.strip("'")
        match = re.search(r"(\d+(?:\.\d+)?)\.?\s*$", category.find("description").text or "")
        found[name] = float(match.group(1)) if match else None
    return found


def measured(category, values):
    rule, _, layer = category.partition("_")
    if rule in ("Ant.b", "Ant.e") and layer in METALS:
        return values.get(METALS[layer])
    if rule in ("Ant.d", "Ant.f") and layer in VIAS:
        return values.get(VIAS[layer])
    return None


def read_items(path):
    root = ET.parse(path).getroot()
    rule_limits = limits(root)
    items = []
    for item in root.find("items").findall("item"):
        category = item.find("category").text.strip("'")
        values = {}
        place = ""
        for value in item.find("values").findall("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon:") and not place:
                place = text.split("(")[1].split(";")[0]
        items.append((category, rule_limits.get(category), measured(category, values), place))
    return items


def main():
    arguments = sys.argv[1:]
    allowance = 1.1
    if arguments[:1] == ["--allowance"]:
        allowance = float(arguments[1])
        arguments = arguments[2:]
    if not arguments:
        sys.exit("antenna_report: no report given")
    failed = 0
    for path in arguments:
        items = read_items(path)
        print(f"{path}: {len(items)} items")
        for category, limit, ratio, place in items:
            if ratio is None or limit is None:
                verdict = "FAIL"
            elif ratio > limit * allowance:
                verdict = "FAIL"
            else:
                verdict = "stands"
            if verdict == "FAIL":
                failed += 1
            shown = "-" if ratio is None else f"{ratio:.1f}"
            print(f"  {verdict:6} {category:18} ratio {shown:>8} limit {limit} at ({place})")
    if failed:
        print(f"antenna-strict: FAIL, {failed} items over {allowance:.2f} times their limit")
        sys.exit(1)
    print(f"antenna-strict: PASS, no item over {allowance:.2f} times its limit")


if __name__ == "__main__":
    main()
