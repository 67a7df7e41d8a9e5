#!/usr/bin/env python3
"""Check that a GDS has the committed base-layer digests of its level.

Exit 1 when any cell, layer or placement differs, 2 when a file cannot be read.
"""
import argparse
import sys

from gds_digests import DigestError, Layers, gds_digests, parse_lines, read_digest_file


def describe(cell, entry):
    item, count, digest = entry
    if item == "file":
        return "whole file, sha256 %s" % digest[:16]
    if item == "placements":
        return "%s placements of base-layer cells, %d" % (cell, count)
    return "%s layer %s, %d shapes" % (cell, item, count)


def compare(committed, built, whole):
    differences = []
    for key in sorted(set(committed) | set(built)):
        cell, item = key
        if item == "file" and not whole:
            continue
        old, new = committed.get(key), built.get(key)
        if old is None:
            differences.append("new: %s" % describe(cell, new))
        elif new is None:
            differences.append("missing: %s" % describe(cell, old))
        elif old[2] != new[2]:
            differences.append("differs: %s, committed %s" % (
                describe(cell, new), describe(cell, old).split(", ")[-1]))
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("digests", help="committed digest file")
    parser.add_argument("gds", nargs="+", metavar="LEVEL=GDS")
    parser.add_argument("--whole", action="append", default=[], metavar="LEVEL",
                        help="level whose whole file must also be equal")
    parser.add_argument("--show", type=int, default=20, help="differences listed per level")
    args = parser.parse_args()
    failed = False
    try:
        committed = read_digest_file(args.digests)
        layers = Layers()
        for level in args.whole:
            if level not in [pair.split("=", 1)[0] for pair in args.gds]:
                raise DigestError("--whole %s names no level given" % level)
        for pair in args.gds:
            level, separator, path = pair.partition("=")
            if not separator or not path:
                raise DigestError("give LEVEL=GDS, not %r" % pair)
            if level not in committed:
                raise DigestError("%s: no level %s" % (args.digests, level))
            top, lines = gds_digests(path, layers)
            if top != level:
                raise DigestError("%s: top cell %s, not %s" % (path, top, level))
            built = parse_lines(lines, path)[level]
            differences = compare(committed[level], built, level in args.whole)
            items = len(committed[level]) - (0 if level in args.whole else 1)
            if differences:
                failed = True
                print("check_base: %s: %s: %d of %d items differ" % (level, path, len(differences), items))
                for line in differences[:args.show]:
                    print("  " + line)
                if len(differences) > args.show:
                    print("  and %d more" % (len(differences) - args.show))
            else:
                print("check_base: %s: %s: %d items equal%s" % (
                    level, path, items, ", whole file included" if level in args.whole else ""))
    except DigestError as error:
        print("check_base: %s" % error, file=sys.stderr)
        sys.exit(2)
    if failed:
        print("check_base: FAIL, not as in %s" % args.digests)
        sys.exit(1)
    print("check_base: PASS, base layers as in %s" % args.digests)


if __name__ == "__main__":
    main()
