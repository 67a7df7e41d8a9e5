#!/usr/bin/env python3
"""Digests of the base layers of a GDS, cell by cell.

Base layers are every layer of the kit's table that is not a metal or a via, Cont
included. A cell counts when it holds shapes on them itself or through its children,
so via cells and other metal-only cells drop out, and a metal and via change leaves
every line but the whole file's digest as it was.
"""
import argparse
import hashlib
import os
import re
import struct
import sys

import klayout.db as db

METAL_NAMES = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
               "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
LAYER_TABLE = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


class DigestError(Exception):
    pass


class Layers:
    def __init__(self, path=LAYER_TABLE):
        self.names = {}
        metal_numbers = {}
        other_numbers = set()
        try:
            text = open(path).read()
        except OSError as error:
            raise DigestError("no layer table: %s" % error)
        for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
            name = re.search(r"<name>\s*([^<\s]+)\s*</name>", block)
            source = re.search(r"<source>\s*(\d+)/(\d+)", block)
            if not name or not source:
                continue
            number, datatype = int(source.group(1)), int(source.group(2))
            self.names[(number, datatype)] = name.group(1)
            stem = name.group(1).split(".")[0]
            if stem in METAL_NAMES:
                metal_numbers.setdefault(stem, set()).add(number)
            else:
                other_numbers.add(number)
        if set(metal_numbers) != METAL_NAMES:
            raise DigestError("%s: metal and via layers missing: %s"
                              % (path, " ".join(sorted(METAL_NAMES - set(metal_numbers)))))
        self.metal = set().union(*metal_numbers.values())
        shared = self.metal & other_numbers
        if shared:
            raise DigestError("%s: layer numbers both metal and not: %s" % (path, sorted(shared)))

    def is_base(self, number):
        return number not in self.metal

    def label(self, number, datatype):
        return "%d/%d:%s" % (number, datatype, self.names.get((number, datatype), "unnamed"))


def file_digest(path):
    """SHA-256 of the file with every library and structure date set to zero, since the
    stream writer and the flow's stamp put the time of writing or of the commit there."""
    try:
        with open(path, "rb") as stream:
            data = bytearray(stream.read())
    except OSError as error:
        raise DigestError("cannot read %s: %s" % (path, error))
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise DigestError("%s: record header cut off at byte %d" % (path, offset))
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise DigestError("%s: bad record length %d at byte %d" % (path, length, offset))
        # BGNLIB and BGNSTR carry two dates of six 16-bit fields each
        if kind in (0x01, 0x05):
            if length != 28:
                raise DigestError("%s: dated record of %d bytes at byte %d" % (path, length, offset))
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
        if kind == 0x04:
            break
    else:
        raise DigestError("%s: no ENDLIB record" % path)
    return hashlib.sha256(data).hexdigest()


def read_layout(path):
    if not os.path.isfile(path):
        raise DigestError("no GDS %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DigestError("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DigestError("%s: %d top cells, expected one" % (path, len(tops)))
    return layout


def digest_of(items):
    return hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()


# Shapes are merged and texts kept once, so the form depends on the geometry alone. The
# top's stream holds every standard cell's shapes twice, from the kit's library and
# from the partition's stream.
def layer_items(shapes):
    region = db.Region()
    texts = set()
    for shape in shapes.each():
        if shape.is_text():
            texts.add("text %r %s" % (shape.text_string, shape.text_trans))
        elif shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
            region.insert(shape.polygon)
        else:
            raise DigestError("unexpected shape %s" % shape)
    return [str(polygon) for polygon in region.merged().each()] + sorted(texts)


def placement_item(layout, instance):
    item = "%s %s" % (layout.cell(instance.cell_index).name, instance.cplx_trans)
    if instance.is_regular_array():
        item += " array %s %s %d %d" % (instance.a, instance.b, instance.na, instance.nb)
    return item


def base_cells(layout, layers):
    base_layers = [index for index in layout.layer_indexes()
                   if layers.is_base(layout.get_info(index).layer)]
    found = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if any(not cell.shapes(layer).is_empty() for layer in base_layers) or \
                any(child in found for child in cell.each_child_cell()):
            found.add(index)
    return found, base_layers


def layout_digests(layout, layers):
    """{(cell, item): (count, digest)} for every cell with base-layer shapes"""
    found, base_layers = base_cells(layout, layers)
    digests = {}
    for index in found:
        cell = layout.cell(index)
        if re.search(r"\s", cell.name):
            raise DigestError("cell name with white space: %r" % cell.name)
        for layer in base_layers:
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            info = layout.get_info(layer)
            items = layer_items(shapes)
            digests[(cell.name, layers.label(info.layer, info.datatype))] = (len(items), digest_of(items))
        items = [placement_item(layout, instance) for instance in cell.each_inst()
                 if instance.cell_index in found]
        digests[(cell.name, "placements")] = (len(items), digest_of(items))
    return digests


def gds_digests(path, layers):
    """(level, lines) of one GDS: its top cell's name and its sorted digest lines"""
    whole = file_digest(path)
    layout = read_layout(path)
    level = layout.top_cell().name
    lines = ["%s - file 1 %s" % (level, whole)]
    for (cell, item), (count, digest) in layout_digests(layout, layers).items():
        lines.append("%s %s %s %d %s" % (level, cell, item, count, digest))
    return level, sorted(lines)


def item_key(item):
    return item.split(":")[0]


def parse_lines(lines, source):
    """{level: {(cell, key): (item, count, digest)}}"""
    levels = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[3].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[4]):
            raise DigestError("%s:%d: not a digest line: %r" % (source, number, line.rstrip()))
        level, cell, item, count, digest = fields
        levels.setdefault(level, {})[(cell, item_key(item))] = (item, int(count), digest)
    return levels


def read_digest_file(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DigestError("no digest file: %s" % error)
    if not lines or not lines[0].startswith("# generated by scripts/gds_digests.py"):
        raise DigestError("%s: first line does not name its generator" % path)
    levels = parse_lines(lines, path)
    if not levels:
        raise DigestError("%s: no digest line" % path)
    return levels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--output", "-o")
    parser.add_argument("--source", help="what the GDS files are, for the first line")
    parser.add_argument("--whole", action="store_true",
                        help="print each file's digest with its dates cleared, and nothing else")
    args = parser.parse_args()
    if args.whole:
        try:
            for path in args.gds:
                print("%s %s" % (file_digest(path), path))
        except DigestError as error:
            print("gds_digests: %s" % error, file=sys.stderr)
            sys.exit(2)
        return
    if not args.output:
        parser.error("--output is needed")
    try:
        layers = Layers()
        lines = []
        levels = []
        for path in args.gds:
            level, level_lines = gds_digests(path, layers)
            if level in levels:
                raise DigestError("two GDS with top cell %s" % level)
            levels.append(level)
            lines += level_lines
            print("gds_digests: %s: top cell %s, %d cells with base-layer shapes, %d lines"
                  % (path, level, sum(1 for line in level_lines if " placements " in line),
                     len(level_lines)))
    except DigestError as error:
        print("gds_digests: %s" % error, file=sys.stderr)
        sys.exit(2)
    source = args.source or " and ".join(args.gds)
    with open(args.output, "w") as stream:
        stream.write("# generated by scripts/gds_digests.py from %s\n" % source)
        stream.write("# level cell item count sha256, where item is a base layer, placements or file (the whole GDS, its dates cleared)\n")
        stream.write("\n".join(sorted(lines)) + "\n")
    print("gds_digests: %s written" % args.output)


if __name__ == "__main__":
    main()
