Release candidate run at 518bf1d
=================================

``make signoff`` was started from a clean clone of ``518bf1d`` with an empty build folder,
at the release runs' thread counts (``TOP_THREADS`` and ``TOP_ROUTE_THREADS`` 12,
``FLOW_CORES`` 10, ``JOBS`` 8), at 01:13. This commit was the first with the spare-cell
groups, the version tie cell pairs, the ECO targets and the repeatable top synthesis. A
second top build from empty at the same commit and thread counts, on this run's
partition views, went beside it from the partition's views on (``make repeat-check``).
The run cannot be a release, because one of its steps failed.

Partition
---------

The partition built to GDS with its 24 spare groups. On its routed database, before any
ECO, its own extraction read::

    setup WNS slow (ns)         0.418
    hold WNS slow (ns)          0.249
    hold WNS fast (ns)          0.050
    slew violations                 0
    slew over target                4
    hold below target               1

``make spare-check``'s script on the routed partition found the 24 groups complete, 1.21%
of the function cells' 382,624 um2, and the farthest function cell 168.7 um from a group,
against 200.

The ECO stage then failed::

    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0984] eco: 0 drivers a size stronger, 1 left to buffering
    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_resample/g_lane\[1\].u_lane/_7453_/Y' ... found route to 1 pins, expected 2

The stage repairs electrical misses both before and after hold repair. With the targets,
one pin over 0.78 ns was left after hold repair, so electrical repair ran a second time,
on nets that the hold buffers had changed and that had no global route yet. Before the
targets that second pass had never found anything to do. ``make signoff`` went on with
the routed partition, since the install step found no ECO layout, and will end with the
failed step listed.

The fix (``7d6bd08``) only sizes what is left after hold repair, in both levels' ECOs,
and at the top still buffers the nets that partitions drive. Run on this partition's
routed database in a folder of its own with the same 6 threads, the stage routed::

                               before      after
    setup WNS slow (ns)         0.418      0.410
    hold WNS fast (ns)          0.050      0.082
    hold below target               1          0
    slew violations                 0          0
    slew over target                4          2
    router DRC violations           0          0
    cells added                                 3

Two pins stay at 0.80 ns, over the 0.78 ns target and under the 0.87 ns limit, on the
output of ``_186_``, a ``sg13g2_nor3_2`` for which the kit has no stronger size, and at
the flip-flop input it drives.

The sign-off command, run on this routed partition outside ``make signoff`` (into a
folder of its own, without recording), gave SIGNOFF PASS over 30 classes: setup
+0.418 ns at slow, hold +0.0499 ns at fast, no router or deck violation, static IR drop
0.135%, 387,240 um2 of cells with the spares. Its hold at fast lies under the ECO's
target, which is what the repaired stage would have mended.

Top
---

The top placed with its 40 spare groups and the eight version pairs beside their loads
(setup +0.319 ns at placement, 7,693 um2 of spares counted apart from 501,772 um2 of its
own cells). runs/pmr_top/placed_spares.png is this placement as ``make top-picture``
draws it, the groups in red in the fenced column. Global route's full route read setup -0.075 ns at slow and hold -0.143 ns at
fast on estimated wires, against +0.202 and -0.017 ns in release 1.1's run. Detailed
routing then reached zero violations and went into its antenna rounds.

The second top build matched this run at every stage compared so far: the netlist,
floorplan, placement, both tree databases, the balanced global route, the global-route
database and its guides were the same, and only global route's intermediate
``repaired.odb`` differed in bytes, as in the twin builds of the repeatability record.
In detailed routing both builds went through the same counts of violations, iteration by
iteration (20,358 at the first, zero after the thirteenth, then 2,816 to 35 in the
first antenna round), as far as the slower build had come.

Not reached
-----------

The run was stopped after 2 hours of the top's detailed routing, in its antenna rounds,
with both top builds sharing the machine. The top's GDS, its ECO, both levels' sign-off
runs from ``make signoff`` (the partition's above ran outside it), the own checks
(``spare-check`` and ``revision-check`` at the top among them), the hand-off and its
integration notes, the strict antenna deck and the ``--release`` runs therefore did not
run. A release run from an empty build at a commit with the ECO fix is the next step.
