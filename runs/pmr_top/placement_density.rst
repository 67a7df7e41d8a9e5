Top placement: divergence, routability and timing
=================================================

The top's detailed routes of ``44d879b`` and ``0599e4f`` stopped on congestion: global
route overflowed in 3,294 and 638 cells, mostly in one band of the fence at 500 to 700
um from the south and over the partitions west of it, and the detailed router was left
with 1,230 violations after fifteen iterations, or with 16,009 after three. This
record traces that congestion to the global placer and gives the change that removed
it (``72e7579``, flow/pmr_top/place.tcl and flow/pmr_top/settings.mk).

Cause
-----

The global placer never reached its stopping overflow of 10%. In the placement of
the release run (target density 0.72) it diverged and went back to an earlier
iteration with 16.6% of the cell area still overlapping::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0717421, HPWL increase: 32.4569%.
    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  403 overflow: 0.166 HPWL: 1653697751

The detailed placer then removes that overlap locally, and packs full rows where the
placer had left cells piled up. scripts/fence_density.tcl maps the cell area in 40 um
bins over the fence (12 columns by 40 rows) and gives the fence's utilization over its
rows (785,388 um2). It read:

.. list-table::
   :header-rows: 1

   * - Database
     - Bins over 80%
     - Bins over 90%
     - Fence utilization
   * - placed, density 0.72 (release run's placement, made again at 3 threads with the
       same figures)
     - 112
     - 46
     - 68.7%
   * - after the repairs of global route, release run
     - 311
     - 204
     - 82.1%

The bins over 90% after the repairs fill the band from about 500 to 740 um almost
completely, where the tracking loop, the pitch estimator and the AXI registers meet.
The overflow of global route lay in the same band: in the last route at lower layer
adjustments (638 overflowing cells), 322 lay east of x = 2,850 um between 500 and 620
um, and their nets were mostly the tracking loop's (2,004 net entries), the AXI
registers' (772) and the pitch estimator's (738). The
router then went round the band over the partitions, where the top has no capacity.

Trials
------
Before the placement was looked at, the last route of global route was tried once more
on the release run's database with the earlier adjustments on the two lowest layers
(0.65 on Metal2, 0.5 on Metal3) and 0.1 above, since the detailed router's third pass
on the route at lower adjustments had left 7,790 shorts on Metal2. The route went back
over the partitions: 1,068 overflowing cells, 530 of them there, setup -0.431 ns, hold
-0.426 ns at fast. The adjustments were left as they were (0.4, 0.3, 0.1).


Three placements were made from the release run's floorplan, each at 4 threads, and
judged by the placer's own lines, the setup slack at placement (report.tcl) and the
same bin map, taken after placement. A global route of each placed database overflowed nowhere, so that
measure did not tell them apart.

.. list-table::
   :header-rows: 1

   * - Placement
     - Placer's end
     - Setup WNS placed (ns)
     - Own cell area (um2)
     - Bins over 90%
   * - density 0.80
     - diverged, iteration 395, overflow 0.164
     - -0.081
     - 538,944
     - 75
   * - density 0.80, routability-driven
     - diverged, iteration 1,196, overflow 0.162
     - -0.213
     - 540,002
     - 51
   * - density 0.80, routability- and timing-driven
     - diverged, iteration 2,529, overflow 0.216
     - +0.317
     - 503,436
     - 28

A higher target alone did not stop the divergence. With both options the placer still
diverges, but the inflation of cells in congested bins spreads the band, and the
timing-driven rounds size and buffer the critical nets inside the placer, so that the
repair after placement adds less (2,000 fewer own cells). The last row was taken.

Result
------

``make top-groute`` at 12 threads from the same floorplan repeated the last trial's
placement exactly and took 15 minutes from placement to the end of global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release run (density 0.72)
     - Routability- and timing-driven (0.80)
   * - placed: setup WNS, fence utilization, bins over 90%
     - -0.173 ns, 68.7%, 46
     - +0.317 ns, 63.9%, 28
   * - after the tree: setup, hold at fast, fence, bins over 90%
     - -0.007 ns, +0.041 ns, 76.0%, not mapped
     - -0.649 ns, +0.004 ns, 70.7%, 106
   * - balanced trees: setup, hold at fast
     - -0.921 ns, -0.450 ns
     - -1.663 ns, -0.214 ns
   * - after the repairs of global route: fence, bins over 90%
     - 82.1%, 204
     - 73.5%, 133
   * - end of global route: overflow
     - 638 cells (lower adjustments) or 3,294
     - none on any layer
   * - end of global route: setup, hold at slow, hold at fast
     - -0.330, -0.016, -0.076 ns (lower adjustments)
     - +0.240, +0.197, +0.009 ns
   * - end of global route: pins over the transition limit, antenna nets
     - 14, 97
     - 0, 132

After the tree, setup misses on the recovery of the core reset into the tracking loop
(-0.649 ns), and after the balancing on a ripple path of the loop's divider
(``remainder_two`` to ``base_two``, -1.663 ns); the repairs of global route meet both.
The detailed route of this database and its sign-off are recorded in runs/release_run_68a60cf.rst.
