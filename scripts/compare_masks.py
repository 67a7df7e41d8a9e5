#!/usr/bin/env python3
"""Compare two GDS of one block layer by layer, for a metal and via change.

Every base layer must be equal, cell by cell and flattened. The metal and via layers
that differ are listed with the area of their XOR and a box around each difference.
Exit 1 when a base layer differs, 2 when a file cannot be read.
"""
import argparse
import sys
import time

import klayout.db as db

from gds_digests import DigestError, Layers, file_digest, layout_digests, read_layout


def cell_differences(old, new, layers):
    """[(cell item, what)] of the base layers' digests"""
    before = layout_digests(old, layers)
    after = layout_digests(new, layers)
    differences = []
    for key in sorted(set(before) | set(after)):
        name = "%s %s" % key
        if key not in after:
            differences.append((name, "missing"))
        elif key not in before:
            differences.append((name, "new"))
        elif before[key][1] != after[key][1]:
            differences.append((name, "differs (%d items, were %d)" % (after[key][0], before[key][0])))
    return len(before), differences


# Labels are not masks, and flattening them takes minutes at the top, so the metal
# layers' texts are compared cell by cell.
def own_texts(layout, layers):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if layers.is_base(info.layer):
            continue
        for cell in layout.each_cell():
            texts = set("%r %s" % (shape.text_string, shape.text_trans)
                        for shape in cell.shapes(index).each(db.Shapes.STexts))
            if texts:
                found[(cell.name, layers.label(info.layer, info.datatype))] = texts
    return found


def layer_difference(old, new, info, store):
    """(XOR area in um2, [(box, area)]) of one layer"""
    first, second = old.layer(info), new.layer(info)
    xor = db.Region(old.top_cell().begin_shapes_rec(first), store) ^ \
        db.Region(new.top_cell().begin_shapes_rec(second), store)
    scale = old.dbu * old.dbu
    regions = []
    if not xor.is_empty():
        xor.flatten()
        for polygon in xor.merged().each():
            regions.append((polygon.bbox().to_dtype(old.dbu), polygon.area() * scale))
        regions.sort(key=lambda region: (region[0].left, region[0].bottom))
    return sum(area for _, area in regions), regions


def box_text(box):
    return "(%.3f,%.3f;%.3f,%.3f)" % (box.left, box.bottom, box.right, box.top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="GDS before the change")
    parser.add_argument("new", help="GDS after the change")
    parser.add_argument("--report", help="text report, as printed")
    parser.add_argument("--boxes", help="every difference's box, one a line")
    parser.add_argument("--show", type=int, default=5, help="boxes printed per layer")
    args = parser.parse_args()
    started = time.time()
    lines = []
    say = lines.append
    try:
        layers = Layers()
        digests = [file_digest(path) for path in (args.old, args.new)]
        old, new = read_layout(args.old), read_layout(args.new)
    except DigestError as error:
        print("compare_masks: %s" % error, file=sys.stderr)
        sys.exit(2)
    say("compare_masks: %s (sha256 %s)" % (args.old, digests[0][:16]))
    say("  against %s (sha256 %s)" % (args.new, digests[1][:16]))
    base_failures = []
    if old.top_cell().name != new.top_cell().name:
        base_failures.append("top cell %s against %s" % (old.top_cell().name, new.top_cell().name))
    if abs(old.dbu - new.dbu) > 1e-12:
        print("compare_masks: database units %g and %g" % (old.dbu, new.dbu), file=sys.stderr)
        sys.exit(2)

    # base layers cell by cell
    items, differences = cell_differences(old, new, layers)
    if differences:
        say("base layers by cell: %d of %d items differ" % (len(differences), items))
        for name, what in differences[:args.show * 4]:
            say("  %s: %s" % (name, what))
        if len(differences) > args.show * 4:
            say("  and %d more" % (len(differences) - args.show * 4))
        base_failures += [name for name, _ in differences]
    else:
        say("base layers by cell: %d items, every one equal" % items)

    # every layer flattened
    infos = {}
    for layout in (old, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if not layout.top_cell().bbox_per_layer(index).empty():
                infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)
    store = db.DeepShapeStore()
    store.threads = 1
    results = {}
    for key in sorted(infos):
        results[key] = layer_difference(old, new, infos[key], store)
    base_keys = [key for key in sorted(results) if layers.is_base(key[0])]
    metal_keys = [key for key in sorted(results) if not layers.is_base(key[0])]
    changed_base = [key for key in base_keys if results[key][1]]
    changed_metal = [key for key in metal_keys if results[key][1]]

    def table(keys):
        say("  %-28s %12s %8s  %s" % ("layer", "changed um2", "regions", "extent"))
        for key in keys:
            area, regions = results[key]
            extent = db.DBox()
            for box, _ in regions:
                extent += box
            say("  %-28s %12.3f %8d  %s" % (layers.label(*key), area, len(regions), box_text(extent)))
            for box, region_area in regions[:args.show]:
                say("      %s %.3f um2" % (box_text(box), region_area))
            if len(regions) > args.show:
                say("      and %d more" % (len(regions) - args.show))

    if changed_base:
        say("base layers flattened: %d of %d differ" % (len(changed_base), len(base_keys)))
        table(changed_base)
        base_failures += ["%s flattened" % layers.label(*key) for key in changed_base]
    else:
        say("base layers flattened: %d layers, every one equal" % len(base_keys))
    if changed_metal:
        say("metal and via layers: %d of %d differ" % (len(changed_metal), len(metal_keys)))
        table(changed_metal)
    else:
        say("metal and via layers: %d layers, every one equal" % len(metal_keys))
    texts_before, texts_after = own_texts(old, layers), own_texts(new, layers)
    changed_texts = sorted(key for key in set(texts_before) | set(texts_after)
                           if texts_before.get(key) != texts_after.get(key))
    if changed_texts:
        say("metal and via texts: differ in %d cell layers, first %s" % (
            len(changed_texts), ", ".join("%s %s" % key for key in changed_texts[:args.show])))
    else:
        say("metal and via texts: every cell's own texts equal")

    if args.boxes:
        with open(args.boxes, "w") as stream:
            for key in changed_base + changed_metal:
                for box, region_area in results[key][1]:
                    stream.write("%s %s %.3f\n" % (layers.label(*key), box_text(box), region_area))
        say("boxes of every difference: %s" % args.boxes)
    say("compare_masks: %.0f s" % (time.time() - started))
    if base_failures:
        failures = sorted(set(base_failures))
        say("compare_masks: FAIL, base layers differ: %s%s" % (
            ", ".join(failures[:10]), " and %d more" % (len(failures) - 10) if len(failures) > 10 else ""))
    else:
        say("compare_masks: PASS, every base layer equal, %d of %d metal and via layers differ"
            % (len(changed_metal), len(metal_keys)))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    sys.exit(1 if base_failures else 0)


if __name__ == "__main__":
    main()
