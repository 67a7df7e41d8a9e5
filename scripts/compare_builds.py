#!/usr/bin/env python3
"""Compare two build folders stage by stage, by content.

Prints each stage's output with its digest in both builds, and the first differing
line of a text file. Fails when a netlist, DEF, route guide, GDS or view differs, or
when a required output is missing from either build. A database (.odb) also holds
the tools' working state, so one that differs is reported but does not fail the
comparison by itself: the DEF, netlists and GDS written from the databases decide.
"""
import argparse
import hashlib
import os
import sys

# (path under build/, required): the top's stages in flow order, then the partition's
STAGES = {
    "pmr_top": [
        ("top_synth/pmr_top.v", True),
        ("top_floorplan/floorplan.def", True),
        ("top_floorplan/floorplan.odb", True),
        ("top_place/placed.def", True),
        ("top_place/placed.odb", True),
        ("top_cts/tree.odb", True),
        ("top_cts/cts.odb", True),
        ("top_route/balanced.odb", True),
        ("top_route/repaired.odb", True),
        ("top_route/global_route.odb", True),
        ("top_route/route.guide", True),
        ("top_route/route.odb", True),
        ("top_final/final.def", True),
        ("top_final/final.v", True),
        ("pmr_top/final.odb", True),
        ("pmr_top/final.gds", True),
        ("pmr_top_eco/finish/final.def", False),
        ("pmr_top_eco/final.gds", False),
    ],
    "pmr_tap": [
        ("pmr_tap/synth.v", True),
        ("tap_pnr/results/ihp-sg13g2/pmr_tap/base/2_floorplan.odb", True),
        ("tap_pnr/results/ihp-sg13g2/pmr_tap/base/3_place.odb", True),
        ("tap_pnr/results/ihp-sg13g2/pmr_tap/base/4_cts.odb", True),
        ("tap_pnr/results/ihp-sg13g2/pmr_tap/base/5_1_grt.odb", True),
        ("tap_pnr/results/ihp-sg13g2/pmr_tap/base/5_route.odb", True),
        ("tap_pnr/results/ihp-sg13g2/pmr_tap/base/6_final.def", True),
        ("tap_pnr/results/ihp-sg13g2/pmr_tap/base/6_final.v", True),
        ("tap_pnr/results/ihp-sg13g2/pmr_tap/base/6_final.gds", True),
        ("tap_pnr/results/ihp-sg13g2/pmr_tap/base/pmr_tap.lef", True),
        ("tap_pnr/results/ihp-sg13g2/pmr_tap/base/pmr_tap_slow.lib", True),
        ("tap_pnr/results/ihp-sg13g2/pmr_tap/base/pmr_tap_fast.lib", True),
    ],
}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def first_difference(first, second):
    with open(first, "rb") as one, open(second, "rb") as other:
        for number, (line, line_other) in enumerate(zip(one, other), 1):
            if line != line_other:
                return number, line[:120], line_other[:120]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--level", choices=sorted(STAGES), action="append")
    args = parser.parse_args()
    differing = []
    databases = []
    for level in args.level or ["pmr_tap", "pmr_top"]:
        for path, required in STAGES[level]:
            first = os.path.join(args.first, path)
            second = os.path.join(args.second, path)
            present = [os.path.isfile(first), os.path.isfile(second)]
            if not any(present) and not required:
                print("%-58s absent from both" % path)
                continue
            if not all(present):
                print("%-58s missing from %s" % (path, " and ".join(
                    folder for folder, found in zip((args.first, args.second), present) if not found)))
                differing.append(path)
                continue
            one, other = digest(first), digest(second)
            print("%-58s %s %s %s" % (path, one, other, "same" if one == other else "DIFFERS"))
            if one != other:
                if path.endswith((".def", ".v", ".guide", ".lib", ".lef")):
                    found = first_difference(first, second)
                    if found:
                        print("  first at line %d:\n  < %r\n  > %r" % found)
                (databases if path.endswith(".odb") else differing).append(path)
    if databases:
        print("compare_builds: databases that differ in bytes alone: %s" % " ".join(databases))
    if differing:
        print("compare_builds: %d outputs differ or are missing, first %s" % (len(differing), differing[0]))
        sys.exit(1)
    print("compare_builds: every stage the same")


if __name__ == "__main__":
    main()
