#!/usr/bin/env python3
"""Compare a metal-only revision's layout with the release that it was made from."""
import argparse
import re
import sys

SECTION = re.compile(r"^([A-Z]+) \d+ ;$")
ENTRY = re.compile(r"^\s+- (\S+)")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def read_def(path):
    """({section: lines} with the lines ahead of the first section as HEAD, {section: {name: lines}})"""
    with open(path) as stream:
        lines = stream.read().rstrip("\n").split("\n")
    sections = {"HEAD": []}
    entries = {}
    current = "HEAD"
    index = 0
    while index < len(lines):
        line = lines[index]
        match = SECTION.match(line)
        if current == "HEAD" or current is None:
            if match:
                current = match.group(1)
                sections[current] = [line]
                entries[current] = {}
            elif line == "END DESIGN":
                sections.setdefault("TAIL", []).append(line)
            elif current == "HEAD":
                sections["HEAD"].append(line)
            else:
                sys.exit("compare_release: %s: line %d outside a section: %s" % (path, index + 1, line[:80]))
            index += 1
            continue
        if line == "END " + current:
            sections[current].append(line)
            current = None
            index += 1
            continue
        entry = ENTRY.match(line)
        if not entry:
            sys.exit("compare_release: %s: line %d is no entry of %s: %s" % (path, index + 1, current, line[:80]))
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= len(lines):
                sys.exit("compare_release: %s: entry %s does not end" % (path, entry.group(1)))
        block = lines[first:index + 1]
        sections[current].extend(block)
        entries[current][entry.group(1)] = block
        index += 1
    if current not in (None, "HEAD"):
        sys.exit("compare_release: %s: section %s does not end" % (path, current))
    return sections, entries


def def_name(name):
    """a net's name as the DEF and the database write it, with its bus brackets escaped"""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def connections(block):
    text = " ".join(line.strip() for line in block)
    return re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0].rstrip(" ;")


def wire_length(block):
    """routed length in um from the paths' points; vias and patches add nothing"""
    total = 0
    for line in block:
        text = line.strip()
        if not (text.startswith("+ ROUTED") or text.startswith("NEW")):
            continue
        text = text.split(" RECT ")[0]
        last = None
        for x, y in POINT.findall(text):
            if last is not None:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                total += abs(x - last[0]) + abs(y - last[1])
            else:
                x, y = int(x), int(y)
            last = (x, y)
    return total / 1000.0


def read_facts(path):
    facts = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                sys.exit("compare_release: %s: line %d unread: %s" % (path, number, line[:80]))
            key = (fields[0], fields[1])
            if key in facts:
                sys.exit("compare_release: %s: %s %s twice" % (path, fields[0], fields[1]))
            facts[key] = fields[2:]
    if not facts:
        sys.exit("compare_release: %s: no facts" % path)
    return facts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--release-facts", required=True)
    parser.add_argument("--final-facts", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.changed) as stream:
        listed = {line.strip() for line in stream if line.strip()}
    changed = {def_name(name) for name in listed}

    release, release_entries = read_def(args.release_def)
    final, final_entries = read_def(args.final_def)
    routed, routed_entries = read_def(args.routed_def)
    failures = []
    lines = []

    # every section but NETS and VIAS as in the release
    for name in sorted(set(release) | set(final)):
        if name in ("NETS", "VIAS"):
            continue
        if release.get(name) != final.get(name):
            failures.append("section %s differs from the release" % name)
    lines.append("Sections equal to the release: %s" % " ".join(
        name for name in sorted(release) if name not in ("NETS", "VIAS") and release[name] == final.get(name)))

    release_vias = release_entries.get("VIAS", {})
    final_vias = final_entries.get("VIAS", {})
    for name, block in release_vias.items():
        if final_vias.get(name) != block:
            failures.append("via %s differs from the release" % name)
    added = sorted(set(final_vias) - set(release_vias))
    lines.append("Vias added: %s" % (" ".join(added) if added else "none"))

    # nets
    release_nets = release_entries["NETS"]
    final_nets = final_entries["NETS"]
    differing = []
    for name in sorted(set(release_nets) | set(final_nets)):
        before = release_nets.get(name)
        after = final_nets.get(name)
        if before == after:
            continue
        differing.append(name)
        if name not in changed:
            failures.append("net %s differs from the release and is not a changed net" % name)
    for name in sorted(changed):
        if name not in release_nets and name not in final_nets:
            failures.append("changed net %s is in neither layout" % name)
        elif name in final_nets and final_nets[name] != routed_entries["NETS"].get(name):
            failures.append("changed net %s is not in the final DEF as routed" % name)

    lines.append("")
    lines.append("Nets whose wiring or connections differ from the release: %d" % len(differing))
    lines.append("")
    lines.append("| Net | Release (um) | Revision (um) | Connections |")
    lines.append("|---|---|---|---|")
    for name in differing:
        before = release_nets.get(name)
        after = final_nets.get(name)
        if before is None:
            kind = "new net"
        elif after is None:
            kind = "removed"
        elif connections(before) != connections(after):
            kind = "changed"
        else:
            kind = "same"
        lines.append("| %s | %s | %s | %s |" % (
            name, "-" if before is None else "%.2f" % wire_length(before),
            "-" if after is None else "%.2f" % wire_length(after), kind))

    # objects and flags outside the DEF
    release_facts = read_facts(args.release_facts)
    final_facts = read_facts(args.final_facts)
    other = 0
    for key in sorted(set(release_facts) | set(final_facts)):
        if release_facts.get(key) == final_facts.get(key):
            continue
        if key[0] == "net" and key[1] in changed:
            continue
        other += 1
        failures.append("%s %s differs from the release outside the DEF" % key)
    lines.append("")
    lines.append("Database objects compared outside the DEF: %d in the release, %d in the revision, "
                 "%d differing apart from the changed nets" % (len(release_facts), len(final_facts), other))

    lines.append("")
    lines.extend("FAIL " + failure for failure in failures)
    lines.append("FAIL" if failures else "PASS")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
