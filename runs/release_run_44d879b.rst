Release run at 44d879b
======================

The steps of ``make signoff`` were started at 21:07 UTC on 2026-12-23, on a newly
installed machine with an empty build folder, in a checkout beside the limits' lock.
The partition's steps ran at commit ``5aa3ed6``, whose partition inputs equal those of
``616211c`` and of the earlier release runs. The top was built at ``2e6e8e7`` up to the
database written ahead of the last route of global route (``repaired.odb``); the last
step of global route (flow/pmr_top/global_route_final.tcl) was then changed twice and
run again on that database, and the top went on to detailed routing at ``44d879b``.
The only file that differs between the two commits is that script. The steps are the
ones that ``make signoff`` names, each run by its own ``make`` target, with the
partition at 10 threads and the top at 12.

Partition
---------

Synthesis to the GDS took 48 minutes (21:07 to 21:55). The ECO stage found nothing to
repair on its own extraction and left the database unchanged::

    [INFO FLW-0980] eco: no setup, hold, slew or capacitance violation, the database stands
                                   before      after
    setup WNS slow (ns)             0.089      0.089
    setup TNS slow (ns)             0.000      0.000
    setup WNS fast (ns)             2.630      2.630

``make signoff-tap`` (with ``--record``, three jobs) finished at 22:23::

    SIGNOFF PASS pmr_tap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal those of the release runs at ``d4f52b6`` and ``616211c``: setup
+0.089 ns at slow, hold +0.053 ns at fast, 382,844 um2 of cells, 1,547,343 um of wire
and 32.2 mW at the workload. The partition's own checks that need no top ran beside the
top's routing: ``make four-state`` PASS, ``make sky130-bench`` PASS (all twelve runs
identical), ``make scan-sim-tap`` PASS (8 chains, 8,263 bits), and the strict antenna
deck on the partition's GDS (the GDS rule of ``make antenna-strict`` for ``pmr_tap``
and its report script): no item over 1.1 times its limit. The top's half of that check
did not run.

Top to global route
-------------------

Synthesis, floorplan, placement and the clock tree repeated the earlier release run's
figures exactly (the same inputs; that run's top ran at 8 threads): own logic 401,854 um2 at
synthesis, placed -0.173 ns (25 endpoints), after the tree -0.007 ns and hold +0.041 ns
at fast, first global route -1.371 ns, gated trees balanced -0.921 ns with hold -0.450
ns at fast.

The repairs of global route (flow/pmr_top/global_route.tcl) put in 309, 127, 231 and
240 buffers in the four rounds of electrical repair, 44 and 16 hold buffers, and 64
jumpers and 45 diodes for antennas, and wrote the database ahead of the last route.

Last route of global route
--------------------------

Made in full, the last route reads as follows, on the same database each time:

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS slow (ns)
     - Hold WNS slow (ns)
     - Hold WNS fast (ns)
   * - the full route
     - -0.905 (TNS -14.3)
     - -0.302
     - -0.594 (TNS -135.1, 835 endpoints)
   * - slew, hold and setup repair on its wires, then an incremental route (``2e6e8e7``)
     - -36.119
     - -10.854
     - -7.846
   * - 12 stages ahead of the AXI tree
     - -0.905
     - -0.897
     - -0.312
   * - 8 stages ahead of the AXI tree (``44d879b``, taken to detailed routing)
     - -0.905 (TNS -14.3)
     - -0.350 (TNS -2.8)
     - -0.312 (TNS -26.4)

The full route reroutes the clock nets. The trunk from the clock port to its root
buffer, 0.204 ns at fast on the first route, took 0.60 to 0.66 ns on the last one
(1.039 ns at slow), so every register of ``clk`` came later, and those of ``s_axi_aclk`` did not: the
ungated core registers moved from a mean of 3.611 ns at slow to 4.504 ns, the AXI
registers stayed at 3.53 ns. The crossings from the AXI registers into the
configuration bus and the tracking loop then missed hold at fast by up to 0.594 ns::

    0.659    0.767 ^ clk_trunk_root/X (sg13g2_buf_16)        (fast, capture clock)
    ...
   -0.594   slack (VIOLATED)  u_axi_regs/transfer_data[6] to u_cfg_bus/events[6]

Repairing that on the full route's wires failed: hold repair worked 25 minutes on the
835 endpoints and put in 3 buffers, and the legalization after electrical repair (312
buffers) moved cells by 11.6 um on average and up to 271 um, which broke the routes
(-36 ns). The step now puts delay stages ahead of the AXI tree at its port again, as
the clock tree stage does. A stage gives 0.059 ns at fast and 0.145 ns at slow, where
the wire took 0.39 and 0.69 ns, so no count aligns both corners: 12 stages aligned the
fast corner and left the AXI registers 0.65 ns late at slow, with hold -0.897 ns from
the tracking loop into them. The step takes the count that leaves the smaller of the two
offsets (8). What is left at fast is hold into partition ``u_tap2`` from input ports and
from the tracking loop (-0.312 ns, TNS -26.4); its cause was not traced.

The full route left 3,294 overflowing cells, 2,432 of them over the partitions, where
the top has no capacity on any layer: the partition's abstract blocks Metal1 to
TopMetal1 over its whole area (``write_abstract_lef -bloat_occupied_layers``), although
its own TopMetal1 carries only the supply straps (73,305 um2, 5.7% of its area). The
other 862 lie in the top's column. 129 pins are over the transition limit (worst 1.59
ns, at partition diodes), and 94 nets over the antenna ratio, since the full route
drops the jumpers of the antenna repair.

Two ways to keep the clock routes through the last route were probed and dropped: an
incremental route after marking every signal net changed (GRT-0009, "rerouting 0 nets":
the router had not been set up in that session), and a route of the clock nets alone
followed by the signal nets (a crash in ``grt::GlobalRouter::addDirtyNet``).

Detailed routing
----------------

Detailed routing of that database started at 00:08 at 12 threads. After about five
minutes of pin access and track assignment, its first pass took 14 minutes, and the
violations fell slowly after it:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
   * - 0
     - 37,440
   * - 1
     - 11,396
   * - 2
     - 9,876
   * - 3
     - 3,245
   * - 4
     - 2,491
   * - 5
     - 2,078
   * - 6
     - 1,784
   * - 7
     - 1,615
   * - 8
     - 1,511
   * - 9
     - 1,388
   * - 10 to 15
     - 1,346, 1,320, 1,270, 1,245, 1,238, 1,230

From the fourth iteration on, each removed about a tenth of what was left, and from
the tenth on a few dozen. The router's report after the fifteenth iteration places the
violations:

.. list-table::
   :header-rows: 1

   * - Report
     - Violations
     - Shorts
     - Over the partitions (x below 2,784 um)
     - Layers
   * - after iteration 5
     - 2,078
     - 1,814
     - 1,438; 431 in the column at x 2,800 to 3,000 um
     - Metal5 692, TopMetal1 433, Metal2 399
   * - after iteration 15
     - 1,230
     - 1,180
     - 1,183; 36 in the channel beside them, 11 in the column
     - Metal5 554, TopMetal1 382, Metal4 148

The top's column itself was nearly clean after fifteen iterations (11 violations east of
2,800 um). What was left lies where the global route had put wires over the partitions,
which the detailed router follows and cannot clear, since the partitions' abstract blocks
those layers there. The run was stopped at 01:54, after 106 minutes. The top of this run
is therefore not routed, and its ECO, GDS, sign-off, flat timing, targets, hand-off views
and the top's half of the strict antenna deck were not run.

Cause: the top's column
-----------------------

Every wire of the top's own logic runs in the column east of the partitions, since the
partitions' abstract leaves the top no capacity over them on any layer. Opening their
TopMetal1 alone, which carries only their supply straps, would by reasoning give
vertical tracks that no horizontal wire of the top can reach, since the partitions use
Metal5; it was not tried. The cells in
the column's fence grow at each stage:

.. list-table::
   :header-rows: 1

   * - Stage (this run)
     - Cells in the fence
     - Cell area (um2)
     - Share of the fence's rows (785,388 um2)
   * - floorplan target (synthesized area)
     - -
     - 401,854 (without scan, buffers and ties)
     - 58% by design
   * - placement
     - 34,589
     - 539,309
     - 68.7%
   * - clock tree and repair
     - 36,699
     - 597,284
     - 76.0%
   * - gated trees balanced, partition diodes
     - 38,286
     - 606,167
     - 77.2%
   * - global route repairs
     - 39,947
     - 644,469
     - 82.1%

The area of the fenced logic grows by 60% from synthesis to the end of global route,
and at 82% of its rows the column has no room left for the wires that the repairs
add. Each full route then detours nets over the partitions, and each incremental route
detours the changed ones; the detailed router has to take them back into the column.
The die-area goal, derived from the synthesized areas at 58% starting utilization for
the fence, leaves no room for that growth at this floorplan. The next changes belong to
that cause: less growth before and at placement, where the global placer already starts
from 514,853 um2 of cells (the 401,854 um2 of logic with its scan flops, the synthesis
buffers, 431 port buffers and 884 partition output buffers) and electrical repair adds
5,463 buffers, or a share of the die that gives the column more rows. The cell areas of
the table were measured on each stage's database by a probe script outside the flow.

Last route at the router's capacity
-----------------------------------

The detailed router cleared the column and stuck only on the wires that the last global
route had put over the partitions, so the global route had read less capacity in the
column than the router found there. After the run was stopped, the last step of global
route was run once more on the same ``repaired.odb``, with the global router's layer
adjustments lowered for that step alone, from 0.65, 0.5 and 0.15 (Metal2, Metal3,
Metal4 and above) to 0.4, 0.3 and 0.1, at 14 threads:

.. list-table::
   :header-rows: 1

   * - End of global route
     - Adjustments 0.65, 0.5, 0.15 (``44d879b``)
     - 0.4, 0.3, 0.1
   * - overflowing cells (over the partitions)
     - 3,294 (2,432)
     - 638 (175)
   * - setup WNS, TNS at slow (ns)
     - -0.905, -14.3
     - -0.330, -6.7 (``u_pitch_est`` accumulators, ``back[37]``)
   * - hold WNS at slow, at fast (ns)
     - -0.350, -0.312
     - -0.016, -0.076 (TNS -0.69)
   * - mean arrival of the ungated core registers, slow (ns)
     - 4.504
     - 3.462 (the trunk kept its length)
   * - delay stages ahead of the AXI tree
     - 8
     - 0 (AXI registers 0.017 ns late at fast, 0.102 ns late at slow)
   * - pins over the transition limit
     - 129 (worst 1.59 ns)
     - 14 (worst 1.12 ns)
   * - nets over the antenna ratio (before the router's rounds)
     - 94
     - 97

The flow takes these adjustments for the last route (flow/pmr_top/global_route_final.tcl);
the earlier routes of the stage keep theirs. Detailed routing of that database was
started at 02:18 at 12 threads and ran until the session ended. Its first two
iterations left 29,096 and 16,998 violations (10.5 and 9.8 minutes), against 37,440 and
11,396 on the database of ``44d879b``: fewer after the first pass, more after the
second, where the column now holds the wires that had gone over the partitions. Whether
it converges, and in what time, is not known.
