"""Put another layout of the partition into a routed top's GDS.

    $PYTHON_EXE scripts/swap_partition_gds.py TOP.gds PARTITION.gds OUT.gds

The partition's pins and outline do not change between its builds, so the top's wires
still meet them, and a check that reads the flat layout (such as the strict antenna deck
of make antenna-strict) can judge a partition change on an existing top before the top
is built again. The partition cell (pmr_tap) keeps its name and placements; its shapes
and subcells are replaced by the other GDS's top cell. Neither timing nor the top's own
routing is judged this way.
"""
import sys

import klayout.db as db


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    top_path, tap_path, out_path = argv[1:]
    for path in (top_path, tap_path, out_path):
        if not path.endswith((".gds", ".gds.gz")):
            sys.exit(f"swap: {path} is not a GDS file")
    top = db.Layout()
    top.read(top_path)
    tap = db.Layout()
    tap.read(tap_path)
    if top.dbu != tap.dbu:
        sys.exit(f"swap: database units differ ({top.dbu} against {tap.dbu})")
    source = tap.top_cell()
    target = top.cell(source.name)
    if target is None:
        sys.exit(f"swap: {top_path} has no cell {source.name}")
    placements = sum(1 for inst in top.top_cell().each_inst() if inst.cell_index == target.cell_index())
    if placements == 0:
        sys.exit(f"swap: {source.name} is not placed in {top.top_cell().name}")
    before = target.bbox()
    top.prune_subcells(target.cell_index(), -1)
    target.clear()
    target.copy_tree(source)
    if target.bbox() != before:
        sys.exit(f"swap: the partition's extent changed ({before} against {target.bbox()})")
    top.write(out_path)
    print(f"swap: {source.name} replaced at {placements} placements, extent {target.bbox()}")


if __name__ == "__main__":
    main(sys.argv)
