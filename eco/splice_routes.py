#!/usr/bin/env python3
"""Splice the changed nets' routes from the scratch session's DEF into the patched DEF."""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s+- (\S+)")


def fail(message):
    sys.exit("splice_routes: " + message)


def read_lines(path):
    with open(path) as stream:
        return stream.read().split("\n")


def section_bounds(lines, keyword, path):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^%s \d+ ;" % keyword, line):
            start = index
        elif start is not None and line.startswith("END %s" % keyword):
            end = index
            break
    if start is None or end is None:
        fail("%s: no %s section" % (path, keyword))
    return start, end


def entries(lines, start, end, path):
    """name -> (first line, last line + 1) of each entry in a section"""
    found = {}
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            fail("%s: line %d is no entry: %s" % (path, index + 1, lines[index][:80]))
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail("%s: entry %s does not end" % (path, match.group(1)))
        found[match.group(1)] = (first, index + 1)
        index += 1
    return found


def connections(block):
    """the entry up to its routing, which the patch alone sets"""
    text = " ".join(line.strip() for line in block)
    return re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0].rstrip(" ;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("scratch")
    parser.add_argument("changed")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.changed) as stream:
        changed = sorted({line.strip() for line in stream if line.strip()})
    if not changed:
        fail("no net in %s" % args.changed)

    patched = read_lines(args.patched)
    scratch = read_lines(args.scratch)
    patched_nets = entries(patched, *section_bounds(patched, "NETS", args.patched), args.patched)
    scratch_nets = entries(scratch, *section_bounds(scratch, "NETS", args.scratch), args.scratch)
    patched_vias = entries(patched, *section_bounds(patched, "VIAS", args.patched), args.patched)
    scratch_vias = entries(scratch, *section_bounds(scratch, "VIAS", args.scratch), args.scratch)

    # the scratch session keeps the patched DEF's vias, and may add its own
    for name, (first, last) in patched_vias.items():
        if name not in scratch_vias:
            fail("via %s of the patched DEF is not in the scratch DEF" % name)
        other = scratch_vias[name]
        if patched[first:last] != scratch[other[0]:other[1]]:
            fail("via %s differs between the patched and the scratch DEF" % name)

    replace = {}
    for name in changed:
        escaped = re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
        if escaped not in patched_nets:
            print("splice_routes: %s is not in the patched design, nothing to splice" % name)
            continue
        if escaped not in scratch_nets:
            fail("%s has no entry in the scratch DEF" % name)
        first, last = scratch_nets[escaped]
        block = scratch[first:last]
        old_first, old_last = patched_nets[escaped]
        if connections(block) != connections(patched[old_first:old_last]):
            fail("%s connects differently in the scratch DEF" % name)
        if not any("ROUTED" in line for line in block):
            print("splice_routes: %s has no wire" % name)
        replace[old_first] = (old_last, block)

    new_vias = sorted(name for name in scratch_vias if name not in patched_vias)

    out = []
    index = 0
    vias_start, vias_end = section_bounds(patched, "VIAS", args.patched)
    while index < len(patched):
        if index == vias_start and new_vias:
            count = len(patched_vias) + len(new_vias)
            out.append("VIAS %d ;" % count)
            out.extend(patched[vias_start + 1:vias_end])
            for name in new_vias:
                first, last = scratch_vias[name]
                out.extend(scratch[first:last])
            index = vias_end
            continue
        if index in replace:
            last, block = replace[index]
            out.extend(block)
            index = last
            continue
        out.append(patched[index])
        index += 1

    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    print("splice_routes: %d nets spliced, %d new vias, into %s" % (len(replace), len(new_vias), args.out))


if __name__ == "__main__":
    main()
