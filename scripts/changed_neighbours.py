# Length of changed-net wire that runs beside given nets, at one track's spacing or less
# on the same layer, in a routed database. It shows where a metal-only change's new
# routes load nets that it did not touch (coupling seen as added capacitance).
#
# openroad -python -exit -no_init -threads 1 scripts/changed_neighbours.py \
#     DATABASE CHANGED_NETS INSTANCE/PIN ...
#   DATABASE      routed .odb
#   CHANGED_NETS  file with one net name a line (DEF escapes are taken off)
#   INSTANCE/PIN  driver pin of each net to measure
#
# Prints "neighbours: NET LENGTH_UM NEIGHBOUR,..." for each net. Shapes that overlap
# each other are each counted, so the length is an upper estimate. Fails on a net or
# pin that the database lacks; a changed net that it lacks has no wire.
import sys

import odb
from openroad import Design, Tech

SPACING_DBU = 300  # one track of Metal2 to Metal4 is 0.22 to 0.28 um apart at minimum

if len(sys.argv) < 4:
    sys.exit("usage: changed_neighbours.py DATABASE CHANGED_NETS INSTANCE/PIN ...")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()


def find_net(name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    return net


def shapes(net):
    out = []
    wire = net.getWire()
    if wire is None:
        return out
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            out.append((shape.layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return out


changed = []
with open(sys.argv[2]) as stream:
    for line in stream:
        name = line.strip().replace("\\", "")
        if name and not name.startswith("#"):
            changed.append(name)
# A changed net that the database lacks (one that the change creates) has no wire there.
absent = [name for name in changed if find_net(name) is None]
changed_shapes = [(name,) + item for name in changed if name not in absent
                  for item in shapes(find_net(name))]
print("neighbours: %d changed nets, %d of them not in this database" % (len(changed), len(absent)))

for term in sys.argv[3:]:
    inst_name, pin = term.rsplit("/", 1)
    inst = block.findInst(inst_name)
    if inst is None or inst.findITerm(pin) is None or inst.findITerm(pin).getNet() is None:
        sys.exit("changed_neighbours: no net on %s" % term)
    net = inst.findITerm(pin).getNet()
    total = 0
    beside = set()
    for layer, x0, y0, x1, y1 in shapes(net):
        for name, other, a0, b0, a1, b1 in changed_shapes:
            if other != layer:
                continue
            gap_x = max(0, max(a0, x0) - min(a1, x1))
            gap_y = max(0, max(b0, y0) - min(b1, y1))
            if max(gap_x, gap_y) > SPACING_DBU:
                continue
            # run length along the side that faces the other shape
            run = min(a1, x1) - max(a0, x0) if gap_y > 0 else min(b1, y1) - max(b0, y0)
            if run > 0:
                total += run
                beside.add(name)
    units = block.getDbUnitsPerMicron()
    print("neighbours: %s %.2f %s" % (net.getName(), total / units, ",".join(sorted(beside)) or "-"))
