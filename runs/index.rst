Runs
====

Each row is a run that decided something. Setup and hold are at the slow and fast
corners in functional mode, with 5% derate and the specification's uncertainty, on ideal
clocks and estimated wires until a clock tree and routing exist. Area is the standard
cells' without macros. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - ``pmr_tap`` synthesis at ``TAPS`` 6, 5 and 4
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 297,761 / 276,569 / 251,153
     - ``pmr_tap/synthesis.rst``
   * - ``pmr_tap`` placement, east column 120 um (``TAPS`` 6)
     - detailed placement
     - -0.009
     - -0.009
     - not repaired
     - 4,670
     - -
     - 369,321
     - ``pmr_tap/placement.rst``
   * - ``pmr_tap`` placement, east column 240 um (``TAPS`` 6)
     - detailed placement
     - +0.033
     - 0.000
     - not repaired
     - 306
     - -
     - 369,321
     - ``pmr_tap/placement.rst``
   * - ``pmr_top`` synthesis and placement, partitions as abstracts
     - detailed placement
     - -4.881
     - -
     - -1.934
     - -
     - -
     - 657,223
     - ``pmr_top/placement.rst``
   * - ``pmr_top`` with the reduced RTL, default adders
     - detailed placement
     - -6.137
     - -927.4
     - -1.875
     - -
     - -
     - 458,417
     - ``pmr_top/placement.rst``
   * - ``pmr_top`` with Booth and Kogge-Stone mapping and setup repair
     - detailed placement
     - -0.143
     - -2.7
     - -1.878
     - -
     - -
     - 474,117
     - ``pmr_top/placement.rst``
   * - ``pmr_tap`` after the path fix (``TAPS`` 4)
     - detailed placement
     - +0.676
     - 0.000
     - not repaired
     - -
     - -
     - 317,130
     - ``pmr_tap/path_fix.rst``
   * - ``pmr_tap`` clock tree, global route (passage 80 um, east column 200 um)
     - global route
     - +0.767
     - 0.000
     - +0.016
     - 10
     - -
     - -
     - ``pmr_tap/routing.rst``
   * - ``pmr_tap`` detailed route stopped after its third iteration, GDS, first sign-off run
     - GDS, not clean
     - +0.123 (sign-off)
     - 0.000
     - -0.069 (shift), -0.014 (func)
     - -
     - 637 router, 144 deck
     - 355,606
     - ``pmr_tap/first_signoff.rst``
   * - ``pmr_tap`` east pins one to a track, first whole sign-off run
     - GDS, sign-off
     - +0.163 (sign-off)
     - 0.000
     - +0.022 (fast)
     - 0
     - 0 router, 0 deck
     - 361,084
     - ``pmr_tap/closure.rst``
   * - ``pmr_tap`` ECO on extracted wires
     - GDS, sign-off
     - -
     - -
     - -0.009 (fast)
     - 0
     - 55 clock nets open
     - -
     - ``pmr_tap/closure.rst``
   * - ``pmr_tap`` with wire estimates fitted to the extraction
     - GDS, sign-off
     - -0.093 (sign-off)
     - -0.313
     - -0.016 (fast)
     - 0
     - 0 router, 0 deck
     - 361,330
     - ``pmr_tap/closure.rst``
   * - ``pmr_tap`` with estimates per corner and delay cells at SRAM inputs
     - GDS, SIGNOFF PASS
     - +0.440 (sign-off)
     - 0.000
     - +0.011 (every corner and mode)
     - 0
     - 0 router, 0 deck
     - 363,963
     - ``pmr_tap/closure.rst``
   * - ``pmr_top`` first pass, on the partition's views from placement
     - GDS, trial sign-off
     - -2.808 (sign-off)
     - -292.3
     - -0.314 (slow)
     - 0
     - 0 router, deck not run
     - 553,140 placed
     - ``pmr_top/routing.rst``
   * - ``pmr_top`` second pass, on the partition's final views
     - GDS, sign-off
     - -0.963 (sign-off)
     - -18.59
     - +0.031 (every corner and mode)
     - 0
     - 0 router, 4 deck
     - 571,041
     - ``pmr_top/routing.rst``
   * - ``pmr_tap`` on the frozen RTL, from an empty build folder
     - GDS, SIGNOFF PASS
     - +0.076 (sign-off)
     - 0.000
     - +0.074 (every corner and mode)
     - 0
     - 0 router, 0 deck
     - 369,664
     - ``pmr_top/closure.rst``
   * - ``pmr_top`` on the frozen RTL, floorplan on the partition's final abstract
     - GDS, sign-off
     - -0.409 (sign-off)
     - -1.744
     - +0.025 (every corner and mode)
     - 0
     - 0 router, 0 deck
     - 572,490
     - ``pmr_top/closure.rst``
   * - ``pmr_top`` with the gated trees balanced and skewed on the global route
     - GDS, sign-off
     - -0.338 (sign-off)
     - -0.759
     - -0.004 (fast)
     - 0
     - 0 router, 0 deck
     - 572,090
     - ``pmr_top/closure.rst``
   * - ``pmr_top`` with wider repair margins at global route
     - GDS, sign-off
     - -0.153 (sign-off)
     - -0.260
     - +0.036 (every corner and mode)
     - 0
     - 0 router, 0 deck
     - 577,507
     - ``pmr_top/closure.rst``
   * - ``pmr_top`` trial: transition limits, top's own wire model, clock-port buffer
     - global route
     - -0.354
     - -9.2
     - +0.007
     - -
     - -
     - 534,040
     - ``pmr_top/transition.rst``
   * - ``pmr_tap`` closing run, routed
     - GDS, sign-off
     - +0.172 (sign-off)
     - 0.000
     - +0.049 (fast)
     - 0
     - 0 router, 0 deck
     - 379,783
     - ``closing_run.rst``
   * - ``pmr_tap`` closing run after ``tap-eco``
     - GDS, sign-off
     - +0.133 (ECO's extraction)
     - 0.000
     - +0.062 (fast)
     - 0
     - 0 router; 44 open clock nets and 79 minimum-area markers at sign-off
     - -
     - ``eco.rst``
   * - ``pmr_top`` closing run
     - global route (stopped, GRT-0232)
     - -0.634
     - -10.9
     - -
     - congestion after repair
     - -
     - 533,862
     - ``closing_run.rst``
   * - ``pmr_tap`` with repeaters on wires over 1 mm at global route, on the closing run's tree
     - GDS, sign-off
     - +0.138 (sign-off)
     - 0.000
     - +0.051 (fast)
     - 0
     - 0 router, 0 deck
     - 382,354
     - ``closing_run.rst``
   * - ``pmr_top``, Kogge-Stone adders kept (generic ABC pass skipped)
     - global route
     - +0.082 after repair, -1.665 after the last incremental route
     - -13.1
     - +0.078 (fast)
     - 61 edges after repair
     - -
     - 595,609 placed; die 7,297,943 over the goal
     - ``pmr_top/adders.rst``
   * - ``pmr_top``, the same with routability-driven placement
     - global route
     - -1.958
     - -39.2
     - +0.028 (fast)
     - 29 edges after repair
     - -
     - 596,147 placed
     - ``pmr_top/adders.rst``
   * - ``pmr_top``, carry-save rows, routability-driven placement
     - global route (first pass)
     - -1.585
     - -128.9
     - -0.064 (fast)
     - -
     - -
     - -
     - ``pmr_top/adders.rst``
   * - ``pmr_tap`` release run at ``d4f52b6``
     - GDS, ECO (no change), sign-off
     - +0.089 (sign-off)
     - 0.000
     - +0.053 (fast)
     - 0
     - 0 router, 0 deck
     - 382,844
     - ``release_run_d4f52b6.rst``
   * - ``pmr_top`` release run at ``d4f52b6``
     - global route (not finished when recorded)
     - -0.288 after the second setup repair
     - -13.5
     - -
     - congestion after repair
     - -
     - -
     - ``release_run_d4f52b6.rst``
   * - ``pmr_tap`` release run at ``616211c``
     - GDS, ECO (no change), sign-off, ``--release``
     - +0.089 (sign-off)
     - 0.000
     - +0.053 (fast)
     - 0
     - 0 router, 0 deck
     - 382,844
     - ``release_run_616211c.rst``
   * - ``pmr_top`` release run, loop adders out of the generic pass (``f338235``)
     - placement, clock tree
     - -0.173 placed, -0.007 after the tree
     - -1.6, -0.007
     - +0.041 (fast, after the tree)
     - -
     - -
     - -
     - ``release_run_616211c.rst``, ``pmr_top/adders.rst``
   * - ``pmr_top`` release run, global route (``fa4ea6c``)
     - global route
     - -0.164 after the first repair, -1.646 at the end
     - -12.4, -35.4
     - -0.429 (fast)
     - 56 entries first, 7,992 after the antenna reroute
     - -
     - -
     - ``release_run_616211c.rst``
   * - ``pmr_top``, antenna repair allowing congestion (``c86e265``)
     - global route
     - -0.234 after the last repair, -2.051 at the end
     - -14.7, -17.8
     - -0.270 (fast)
     - 6,507 entries at the last route
     - -
     - -
     - ``release_run_616211c.rst``
   * - ``pmr_top``, last route of global route in full
     - global route
     - -0.419 at the end
     - -7.5
     - -0.495 (fast)
     - 3,389 entries at the last route
     - -
     - -
     - ``release_run_616211c.rst``
   * - ``pmr_top``, tracking loop padded by one site
     - global route (balanced)
     - -0.833 placed, -1.010 balanced
     - -8.1, -63.5
     - -0.513 (fast, balanced)
     - -
     - -
     - -
     - ``pmr_top/adders.rst``
   * - ``pmr_top``, 262 broadcast nets split at their drivers
     - global route (after the first repair)
     - -0.798 balanced, -0.421 after repair
     - -58.8, -25.6
     - -0.365 (fast, balanced)
     - -
     - -
     - -
     - ``pmr_top/adders.rst``
   * - ``pmr_tap`` release run (``5aa3ed6``, inputs of ``616211c``)
     - GDS, ECO (no change), sign-off
     - +0.089 (sign-off)
     - 0.000
     - +0.053 (fast)
     - 0
     - 0 router, 0 deck
     - 382,844
     - ``release_run_44d879b.rst``
   * - ``pmr_top``, repairs on the full route's wires (``2e6e8e7``)
     - global route
     - -0.905 after the full route, -36.119 after the repairs
     - -14.3, -5,991
     - -0.594, -7.846 (fast)
     - 3,294 entries at the full route
     - -
     - -
     - ``release_run_44d879b.rst``
   * - ``pmr_top``, AXI tree delayed again after the full route, 12 stages
     - global route
     - -0.905
     - -14.3
     - -0.312 (fast), -0.897 (slow)
     - 3,294 entries at the full route
     - -
     - -
     - ``release_run_44d879b.rst``
   * - ``pmr_top`` release run, 8 stages (``44d879b``)
     - detailed route, stopped
     - -0.905 (end of global route)
     - -14.3
     - -0.312 (fast), -0.350 (slow)
     - 3,294 entries at the full route (2,432 over the partitions)
     - 1,230 after fifteen iterations (1,183 over the partitions)
     - 644,586 in the fence (82.1%)
     - ``release_run_44d879b.rst``
   * - ``pmr_top``, last route at lower layer adjustments (0.4, 0.3, 0.1)
     - global route
     - -0.330
     - -6.7
     - -0.076 (fast), -0.016 (slow)
     - 638 entries (175 over the partitions)
     - -
     - -
     - ``release_run_44d879b.rst``
   * - ``pmr_top``, last route at 0.65 on Metal2 and 0.5 on Metal3, 0.1 above
     - global route
     - -0.431
     - -10.3
     - -0.426 (fast), -0.203 (slow)
     - 1,068 entries (530 over the partitions)
     - -
     - -
     - ``pmr_top/placement_density.rst``
   * - ``pmr_top`` placement, density 0.80
     - detailed placement
     - -0.081
     - -0.8
     - not repaired
     - -
     - -
     - 538,944
     - ``pmr_top/placement_density.rst``
   * - ``pmr_top`` placement, density 0.80, routability-driven
     - detailed placement
     - -0.213
     - -2.1
     - not repaired
     - -
     - -
     - 540,002
     - ``pmr_top/placement_density.rst``
   * - ``pmr_top`` placement, density 0.80, routability- and timing-driven (``72e7579``)
     - detailed placement
     - +0.317
     - 0.0
     - not repaired
     - -
     - -
     - 503,436
     - ``pmr_top/placement_density.rst``
   * - ``pmr_top`` built from ``72e7579``: global route, detailed route, ECO
     - ECO, make signoff's checks
     - +0.240 (global route), -0.035 (routed), +0.086 (ECO, sign-off)
     - 0.000
     - +0.052 (fast, sign-off)
     - none
     - 0 router, 0 deck
     - 580,704
     - ``pmr_top/placement_density.rst``, ``release_run_68a60cf.rst``
   * - release run: ``make signoff`` at ``68a60cf``, top ECO and checks at ``0492bc7``
     - GDS, ECO, sign-off (both levels PASS)
     - +0.089 partition, +0.177 top
     - 0.000
     - +0.053 partition, +0.054 top (fast)
     - none
     - 0 router, 0 deck
     - 382,844 / 580,871
     - ``release_run_68a60cf.rst``
   * - release run (release 1.0): ``make signoff`` from empty at ``9d55478``
     - GDS, ECO (no change at either level), sign-off (both levels PASS), ``--release``
       (both PASS)
     - +0.089 partition, +0.045 top
     - 0.000
     - +0.053 partition, +0.0076 top (fast)
     - none
     - 0 router, 0 deck
     - 382,844 / 580,512
     - ``release_run_9d55478.rst``
   * - partition with port diodes in fixed sites, and a top on it (working build, from the
       partition's tree of the release inputs)
     - GDS, ECO (partition repaired), sign-off (every design class passes), own checks
       (all pass, strict antenna included)
     - +0.321 partition, +0.574 top
     - 0.000
     - +0.077 partition, +0.045 top (fast)
     - none
     - 0 router, 0 deck
     - 382,869 / 575,600
     - ``antenna_strict.rst``, ``eco.rst``
   * - release run (release 1.1): ``make signoff`` from empty at ``6f8edb4``
     - GDS, ECO (both levels repaired), sign-off (both levels PASS), own checks (all
       pass, strict antenna included), ``--release`` (both PASS)
     - +0.321 partition, +0.653 top
     - 0.000
     - +0.077 partition, +0.060 top (fast)
     - none
     - 0 router, 0 deck
     - 382,869 / 578,939
     - ``release_run_6f8edb4.rst``
   * - ``pmr_top`` with the version bits on tie cell pairs, empty top build at ``b953321``
     - GDS, sign-off logic classes and LVS of the top
     - +0.847 (flow)
     - 0.000
     - +0.036 (fast)
     - 0
     - 0 router
     - 502,496 placed
     - ``pmr_top/revision.rst``
   * - two top builds from empty at one commit, on release 1.1's partition views
     - GDS, compared stage by stage (``make repeat-check``)
     - +0.474 (flow), both
     - 0.000
     - -0.032 (fast, flow), both
     - 0
     - 0 router
     - -
     - ``pmr_top/repeatability.rst``
   * - release candidate run: ``make signoff`` from empty at ``518bf1d``
     - partition GDS (its ECO failed, RSZ-0074), top global route; stopped in the top's
       detailed route for this record
     - +0.418 partition (sign-off, PASS), -0.075 top (global route)
     - 0.000 partition
     - +0.050 partition, -0.143 top (fast, global route)
     - none
     - 0 router, partition
     - 382,624 partition function cells
     - ``candidate_run_518bf1d.rst``
   * - release run (release 1.2): ``make signoff`` from empty at ``f77b58e``, notes at
       ``f0c045e``
     - GDS, ECO (both levels repaired), sign-off (both levels PASS), own checks (all
       pass, strict antenna included), notes written and checked, ``--release``
     - +0.410 partition, +0.208 top
     - 0.000
     - +0.082 partition, +0.054 top (fast)
     - none
     - 0 router, 0 deck
     - 387,282 / 591,538
     - ``release_run_f0c045e.rst``
   * - second top build from empty on release 1.2's partition views
     - GDS, ECO, compared stage by stage with the release run (``make repeat-check``)
     - -0.238 (flow), +0.208 after the ECO
     - 0.000 after the ECO
     - +0.050 (fast, ECO)
     - none
     - 0 router
     - -
     - ``release_run_f0c045e.rst``, ``pmr_top/repeatability.rst``
   * - ``pmr_top`` on sky130, flat
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 770,590
     - ``sky130/synthesis.rst``
   * - version ``0x02`` on a copy of release 1.2's run folder: patch, metal-only route of
       the changed nets, ``pmr_top_v02`` sign-off and own checks (``1b013c4``)
     - patched GDS, sign-off (PASS), own checks (all pass), masks compared
     - +0.207 top
     - 0.000
     - +0.054 top (fast)
     - none
     - 0 router (scratch route of 34 nets), 0 deck
     - 591,538
     - ``metal_eco.rst``
   * - release run (release 1.3): ``make signoff`` from empty at ``0d1c64e``, release 1.2
       rebuilt and checked against its digests, version ``0x02`` patched on it
     - GDS of both levels equal to release 1.2's, sign-off (``pmr_tap``, ``pmr_top`` and
       ``pmr_top_v02`` PASS), own checks on both tops (all pass), masks compared, notes
       written and checked, ``--release`` (``pmr_tap``, ``pmr_top_v02``)
     - +0.410 partition, +0.208 top, +0.207 patched top
     - 0.000
     - +0.082 partition, +0.054 both tops (fast)
     - none
     - 0 router, 0 deck
     - 387,282 / 591,538
     - ``release_run_0d1c64e.rst``
   * - release 1.4 starts: partition at 2,769.6 by 462.0 um (``8bd4b78``), at the nearest
       step 2,764.8 by 462.0 um (``a52f874``), at 2,769.6 by 461.16 um (``8b75848``)
     - first stopped at the partition's ECO (outline over the die-area goal), the other
       two at global route
     - -
     - -
     - -
     - none, 339, 519
     - -
     - -
     - ``release_run_88358c2.rst``
   * - release run (release 1.4): ``make signoff`` from empty at ``0eeabae``, moved to
       ``88358c2`` before sign-off
     - GDS of both levels, sign-off (``pmr_tap`` OPEN on its die-area goal, ``pmr_top``
       OPEN on levels), own checks (flat timing in shift at slow and the strict antenna
       deck fail), notes
     - +0.210 partition, +0.484 top
     - 0.000
     - +0.071 partition, +0.052 top (fast)
     - none
     - 0 router, 0 deck
     - 387,875 / 588,858
     - ``release_run_88358c2.rst``
   * - sign-off of release 1.4's layouts at ``714e95c``, the partition's goal at its
       outline (1,279,600 um2)
     - sign-off and ``--release`` (``pmr_tap`` and ``pmr_top`` PASS)
     - +0.210 partition, +0.484 top
     - 0.000
     - +0.071 partition, +0.052 top (fast)
     - none
     - 0 router, 0 deck
     - 387,875 / 588,858
     - ``release_run_88358c2.rst``
   * - release 1.5, first start at ``3591e51``: gate diodes legalized at their gates
     - stopped at the partition's global route (``GRT-0232``)
     - -
     - -
     - -
     - congested
     - -
     - -
     - ``release_run_6e6df95.rst``
   * - gate diode placements on the first start's tree database (six trials, one global
       route each, 4 threads)
     - partition global route, before its repairs
     - -
     - -
     - -
     - none to 10 edges
     - -
     - -
     - ``antenna_strict.rst``
   * - release run (release 1.5): ``make signoff`` at ``105fe19``, the partition's
       stages to its tree kept from the first start
     - GDS of both levels, sign-off (``pmr_tap`` and ``pmr_top`` PASS, also with
       ``--release``), own checks (all pass but the strict antenna deck, one gate), notes
     - +0.157 partition, +0.235 top
     - 0.000
     - +0.081 partition, +0.048 top (fast)
     - none at the top; the partition's gate diodes left congestion warnings
     - 0 router, 0 deck
     - 390,058 / 589,620
     - ``release_run_6e6df95.rst``
   * - trial: the partition with gates moved up to 120 um, from release 1.5's tree
       database (4 threads), swapped into release 1.5's top GDS
     - partition GDS, no ECO or views; strict antenna deck on both GDS (PASS)
     - +0.095 (flow's estimate at the end of global route)
     - 0.000
     - +0.032 (same)
     - congestion warnings, none after detailed routing
     - 0 router
     - -
     - ``antenna_strict.rst``
   * - release run (release 1.6): ``make signoff`` from empty at ``73966b0``, gates moved
       up to 120 um
     - GDS of both levels, sign-off (``pmr_tap`` PASS, ``pmr_top`` FAIL on two pins at
       0.880 ns against 0.87 behind a partition output)
     - +0.169 partition, +0.464 top
     - 0.000
     - +0.073 partition, +0.048 top (fast)
     - none at the top; congestion warnings in the partition
     - 0 router, 0 deck
     - 390,080 / 589,413
     - ``release_run_c50380d.rst``
   * - two trials of the top's ECO with held fence buffers on that run's routed top
       (6 threads)
     - ECO route: stopped on ``DRT-0352``; then 1.02 ns behind a moved register
     - -
     - -
     - -
     - one tile over capacity
     - -
     - -
     - ``eco.rst``
   * - release 1.6: the top's ECO at ``4631cc3`` on the same routed top, then sign-off,
       own checks and notes
     - GDS, sign-off (``pmr_tap`` and ``pmr_top`` PASS, also with ``--release``), every
       own check passes, the strict antenna deck included
     - +0.169 partition, +0.464 top
     - 0.000
     - +0.073 partition, +0.048 top (fast)
     - none at the top
     - 0 router, 0 deck
     - 390,080 / 589,364
     - ``release_run_c50380d.rst``
   * - trial: the partition at ``3b92b6d`` from the placement of release 1.7's run, tree
       to GDS at 3 threads, no ECO; sign-off's extraction
     - partition GDS; ``make clock-transition`` on the partition FAIL (clock root's input
       0.586 ns at slow, 0.444 ns at typical, against 0.43)
     - -
     - -
     - -
     - congestion warnings
     - -
     - -
     - ``release_run.rst``
   * - release run (release 1.7): ``make signoff`` from empty at ``4d70481``, the
       partition's clock entry buffered; ``make clock-transition`` at ``abfb0ac``
     - GDS of both levels, sign-off (``pmr_tap`` and ``pmr_top`` PASS, also with
       ``--release``), every own check passes, the clock transition and the strict
       antenna deck included
     - +0.025 partition, +0.232 top
     - 0.000
     - +0.083 partition, +0.054 top (fast)
     - none at the top; congestion warnings in the partition
     - 0 router, 0 deck
     - 389,682 / 585,061
     - ``release_run.rst``

The function runs are not in this table: ``make function`` runs the sign-off command's
lock, design, bench and mutant checks, and the bench's figures stand in the README.
