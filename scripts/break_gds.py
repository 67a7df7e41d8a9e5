#!/usr/bin/env python3
"""Write a copy of a GDS with one deliberate change, for the mask checks' own tests."""
import argparse
import sys

import klayout.db as db

from gds_digests import DigestError, Layers, read_layout

# 5 nm, the kit's manufacturing grid
GRID_STEP = 0.005


def layer_number(spec, layers):
    if "/" in spec:
        number, datatype = spec.split("/")
        return int(number), int(datatype)
    found = [key for key, name in layers.names.items() if name == spec]
    if len(found) != 1:
        raise DigestError("no single kit layer %s" % spec)
    return found[0]


def move_instance(layout):
    top = layout.top_cell()
    middle = top.bbox().center()
    nearest = None
    for instance in top.each_inst():
        if not layout.cell(instance.cell_index).name.startswith("sg13g2_") or instance.is_regular_array():
            continue
        distance = instance.bbox().center().distance(middle)
        if nearest is None or distance < nearest[0]:
            nearest = (distance, instance)
    if nearest is None:
        raise DigestError("no standard cell placed in %s" % top.name)
    instance = nearest[1]
    before = instance.dcplx_trans
    instance.transform(db.Trans(db.Vector(round(GRID_STEP / layout.dbu), 0)))
    return "%s at %s moved %.3f um east" % (layout.cell(instance.cell_index).name, before.disp, GRID_STEP)


# The box must land on no shape of its layer, so that the change's area is the box's.
def add_box(layout, layers, spec, corners):
    number, datatype = layer_number(spec, layers)
    box = db.DBox(*[float(value) for value in corners.split(",")])
    index = layout.layer(number, datatype)
    top = layout.top_cell()
    if not top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)).at_end():
        raise DigestError("%s already has shapes on %s in %s" % (top.name, layers.label(number, datatype), box))
    top.shapes(index).insert(box)
    return "box %s (%.3f um2) added on %s in %s" % (box, box.area(), layers.label(number, datatype), top.name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("output")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--move", action="store_true",
                        help="move the standard cell nearest the middle by one grid step")
    change.add_argument("--add", nargs=2, metavar=("LAYER", "X1,Y1,X2,Y2"),
                        help="add a box in um on a kit layer (name or number/datatype) in the top cell")
    args = parser.parse_args()
    try:
        layout = read_layout(args.gds)
        if args.move:
            done = move_instance(layout)
        else:
            done = add_box(layout, Layers(), *args.add)
    except (DigestError, ValueError, TypeError) as error:
        print("break_gds: %s" % error, file=sys.stderr)
        sys.exit(2)
    layout.write(args.output)
    print("break_gds: %s: %s" % (args.output, done))


if __name__ == "__main__":
    main()
