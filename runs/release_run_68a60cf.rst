Release run at ``68a60cf``
==========================

``make signoff`` was started at 05:17 UTC on 2026-12-24 in a clean clone at commit
``68a60cf`` with an empty build folder, beside the limits' lock, with the partition at
10 threads and the top at 12 (``make signoff TOP_CPUS=0-11 TOP_THREADS=12
TOP_ROUTE_CPUS=0-11 TOP_ROUTE_THREADS=12 FLOW_CORES=10 JOBS=8``). It ended at 08:04
with the partition signed off and the top failing sign-off on transition, which its ECO
stage had caused. The ECO script was fixed (``0492bc7``, the only file changed), the
clone was brought to that commit, the routed top was put back in place of the ECO's
layout, and the steps from the top's ECO on were run again on the same routed
database: ``make top-eco``, ``make top-eco-install``, then ``make -k -j 3 signoff-top
signoff-own antenna-strict JOBS=8``, as ``make signoff`` runs them. So the partition
and the top up to its routed layout come from the one ``make signoff`` at ``68a60cf``,
and the top's ECO, its sign-off and the project's own checks from ``0492bc7``. No run
of ``make signoff`` from empty at ``0492bc7`` had finished when this record was
written.

Partition
---------

Synthesis to the GDS took 52 minutes (05:17 to 06:09). The ECO stage found nothing to
repair and left the database unchanged (``FLW-0980``). ``make signoff-tap``::

    SIGNOFF PASS pmr_tap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.089 ns at slow, hold +0.053 ns at fast, 382,844 um2 of cells, 1,547,343 um of
wire, 32.2 mW at the workload and 0.157% static IR drop: the figures of the earlier
release runs. ``make four-state`` and ``make sky130-bench`` passed in the same run.

Top to the routed layout
------------------------

Synthesis, floorplan, placement and the tree took from 06:11 to 06:19, global route
ended at 06:31. The stage figures equal those of the build from ``72e7579`` recorded in
runs/pmr_top/placement_density.rst: placed +0.317 ns, after the tree -0.649 ns with
hold +0.004 ns at fast, balanced -1.663 ns, and at the end of global route setup
+0.240 ns, hold +0.197 ns at slow and +0.009 ns at fast, no overflow. The detailed
router's passes differed slightly from that build's (19,556 violations after the first
against 19,638), since the synthesized netlist lists some nets in another order.

The detailed router's violations after each pass::

    19556 9960 9122 473 11 6 2 2 0
    antenna round 1: 4370 1055 981 158 40 0
    antenna round 2: 159 2 1 0

It finished with no violation and, after two rounds of antenna repair, no antenna
violation (``FLW-0960``); the route took from 06:31 to 06:51, the antenna rounds to
07:04. On the flow's own extraction the routed top read setup +0.065 ns, hold +0.150 ns
at slow and -0.009 ns at fast, and three pins over the transition limit at 0.89 ns, on
the net from ``u_tap0``'s output ``trk_rpt_sad_plus[6]``, whose antenna diode stands
214 um from the pin.

The top's ECO at ``68a60cf``
----------------------------

The ECO repaired hold and setup, but it also sent the transition misses to buffering,
which, with no driver of the top to mend, split the nets that the router's diodes take
over the fanout limit with ``sg13g2_buf_1`` cells that see no wire::

                                   before      after
    setup WNS slow (ns)             0.065      0.175
    hold WNS fast (ns)             -0.009      0.050
    slew violations                     3         20

``make signoff-top`` then read::

    FAIL  electrical   17 of 19 items passed, 120 s
            fail slew/func/slow_1p08V_125C: 20 pins over; worst u_pitch_est/_8693_/A 1.15 ns (at most 0.87)
    SIGNOFF FAIL pmr_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Every other class passed. The own checks of that run on that layout passed (scan
shift, flat timing in both modes, targets, hand-off), except the strict antenna deck
(24 items over 1.1 times their limit).

The ECO at ``0492bc7``
----------------------

The fixed ECO (flow/pmr_top/eco.tcl) puts a buffer at the fence's edge nearest a
partition's output pin when a pin on that net is over its limit, with every load of
the top behind it, and runs buffering only for drivers of the top that sizing left
over. Tried first on the same routed database at 3 threads, with the diode left on the
partition's side of the buffer, the pins stayed over the limit (1.00 ns at the
partition's pin), since the diode is 214 um away; with the diode behind the buffer no
pin was over. Its run in the release clone:

::

    [INFO FLW-0985] eco: 1 partition outputs buffered at the fence
    [INFO FLW-0984] eco: 0 drivers a size stronger, 0 left to buffering
    [INFO FLW-0981] eco: 21 cells new, resized or moved, 0 removed, 42 nets to route again
    [INFO FLW-0983] eco: 0 rounds of antenna repair
                                   before      after
    setup WNS slow (ns)             0.065      0.177
    setup WNS fast (ns)             2.806      2.806
    hold WNS slow (ns)              0.150      0.215
    hold WNS fast (ns)             -0.009      0.051
    slew violations                     3          0
    capacitance violations              0          0
    router DRC violations               0          0
    cells added                                   20

The ECO's figures are the flow's own extraction; sign-off's follow.

Sign-off and own checks
-----------------------

``make signoff-top`` on the ECO's layout (08:11 to 08:30)::

    PASS  electrical   19 of 19 items passed, 106 s
    PASS  slack        42 of 42 items passed, 108 s
    PASS  drc          3 of 3 items passed, 996 s
    SIGNOFF PASS pmr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.177 ns at slow, hold +0.054 ns at fast and +0.215 ns at slow, no pin over a
limit (worst transition 0.847 ns at ``partition_diode_398/A`` against 0.87), static IR
drop 0.196% on VSS and 0.105% on VDD, 580,871 um2 of cells, 2,719,740 um of wire and
147.6 mW at the workload. runs/signoff.csv holds both levels' figures of this run.

The own checks: ``make scan-sim`` passed (40 chains, 69,083 bits at the top; 8 chains,
8,263 bits in the partition), ``make four-state`` PASS, ``make sky130-bench`` PASS
(twelve runs identical), ``make flat-sta`` PASS in both modes at both corners (setup
+0.089 ns, hold +0.053 ns), ``make targets`` every check passed (worst clock offset
0.367 ns against 0.5), ``make handoff`` every view written and every SDC checked.
``make antenna-strict`` failed with 24 items over 1.1 times their limit, at three hold
buffers of ``u_tap0`` (runs/antenna_strict.rst, the pending row ``antenna-strict``).

The sign-off command's release runs on the same layouts, each with its own folder::

    signoff run signoff/pmr_tap.toml --release -j 4 --out build/signoff/release_pmr_tap
    SIGNOFF PASS pmr_tap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/pmr_top.toml --release -j 4 --out build/signoff/release_pmr_top
    SIGNOFF PASS pmr_top: 31 passed; not applicable: frozen, rebuilt, faults

Not run: ``make signoff`` from an empty build folder at ``0492bc7``, which release 1.0
asks for.
