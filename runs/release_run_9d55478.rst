Release run (release 1.0)
=========================

``make signoff`` was started at 10:46 UTC on 2026-12-24 in a clean clone at commit
``9d55478`` with an empty build folder, beside the limits' lock, with the partition at
10 threads and the top at 12::

    make signoff TOP_CPUS=0-11 TOP_THREADS=12 TOP_ROUTE_CPUS=0-11 TOP_ROUTE_THREADS=12 \
        FLOW_CORES=10 JOBS=8

It ended at 12:53 (2 hours 7 minutes). Every build step passed, both levels gave
SIGNOFF PASS, and every own check passed except the strict antenna deck, so the run
ended with ``signoff: failed: checks`` on that one check. The build inputs are those
of ``0492bc7``, whose ECO stage the run at ``68a60cf`` (runs/release_run_68a60cf.rst)
had to take up again by hand; this run needed no step outside ``make signoff``.
``9d55478`` is release 1.0.

Partition
---------

Synthesis to the routed database took from 10:46 to 11:29, the GDS and the three timing
views (one corner a session) were written by 11:31. The detailed router's violations
after each pass::

    6804 1197 1077 45 13 13 4 4 3 3 3 3 3 3 5 5 5 5 4 4 3 3 5 4 4 3 3 3 3 3 4 4 0
    antenna rounds: 391 6 5 0, then 24 1 0

The ECO stage found no violation on its own extraction and left the database
unchanged (``FLW-0980``). ``make signoff-tap``::

    SIGNOFF PASS pmr_tap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.089 ns at slow (``u_resample/rdata_lane`` to ``cfg_coef_rdata[19]``), hold
+0.053 ns at fast, 382,844 um2 of cells, 1,547,343 um of wire, 32.2 mW at the workload
and 0.157% static IR drop: the figures of the earlier release runs, the same layout.

Top
---

Synthesis, floorplan, placement and the tree took from 11:31 to 11:41, global route
ended at 11:51, the detailed route with two rounds of antenna repair at 12:06, and the
merged GDS was written at 12:15. The stage figures up to global route equal those of
the runs at ``72e7579`` and ``68a60cf`` (runs/pmr_top/placement_density.rst), on the
flow's own estimates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - placement
     - +0.317
     - not repaired
     - not repaired
   * - clock tree
     - -0.649
     - +0.098
     - +0.004
   * - gated trees balanced
     - -1.663
     - -0.389
     - -0.214
   * - end of global route (no overflow)
     - +0.240
     - +0.197
     - +0.009
   * - routed (flow's extraction)
     - +0.045
     - +0.220
     - -0.000

The detailed router's violations after each pass::

    19672 9952 8767 380 9 3 2 2 0
    antenna round 1 (130 nets): 4263 879 638 39 1 0
    antenna round 2 (9 nets): 212 8 4 0

The first pass differs from the run at ``68a60cf`` (19,556), as it did between the two
earlier builds, so the routed layout and its figures differ slightly from that run's.
The ECO stage read the routed top on sign-off's parasitics and found nothing to repair::

                                   before      after
    setup WNS slow (ns)             0.045      0.045
    setup WNS fast (ns)             2.823      2.823
    hold WNS slow (ns)              0.145      0.145
    hold WNS fast (ns)              0.008      0.008
    slew violations                     0          0
    capacitance violations              0          0
    router DRC violations               0          0
    cells added                                    0

    no change: the routed database and GDS are copied unchanged

``make signoff-top``::

    PASS  drc          3 of 3 items passed, 1008 s
    SIGNOFF PASS pmr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.045 ns at slow (``u_pitch_est/state[2]`` to ``u_pitch_est/low_q[19]``), hold
+0.0076 ns at fast (``u_track_loop/base_two[3]`` to the scan input of
``u_axi_regs/s_axi_rdata[20]``, in both modes) and +0.145 ns at slow, no pin over a
limit (worst transition 0.867 ns at ``partition_diode_395/A`` against 0.87), static IR
drop 0.196% on VSS and 0.105% on VDD, 580,512 um2 of cells, 2,718,664 um of wire and
147.6 mW at the workload. The hold margin at fast and the transition margin are thinner
than in the run at ``68a60cf`` (+0.054 ns and 0.847 ns), where the ECO had repaired a
hold miss on its own extraction with a 0.05 ns target; here the ECO found none, and
nothing repairs a passing path to a margin. runs/signoff.csv holds both levels' figures
of this run.

Own checks
----------

- ``make scan-sim``: pass, 40 chains, 2,068 cycles, 69,083 bits at the top; 8 chains,
  8,263 bits in the partition.
- ``make four-state``: PASS, 23,066 cycles, 24 register reads, 0 errors.
- ``make sky130-bench``: PASS, the twelve runs identical cycle for cycle.
- ``make flat-sta``: PASS in both modes at slow and fast.
- ``make targets``: every check passed; the worst clock offset is 0.378 ns (own ``clk``
  registers, slow) against 0.5 ns, and the deliberately delayed gated trees 0.638 ns at
  most against 1.0 ns.
- ``make handoff``: every view written and every SDC checked (largest difference
  0.0001 ns).
- ``make antenna-strict``: FAIL. The partition's GDS has no item; the top's has 64
  items, 32 of them over 1.1 times their limit, at four partition gates: the hold
  buffers of ``u_tap0`` behind ``cfg_coef_wdata[50]`` (424.8), ``[46]`` (352.9) and
  ``[32]`` (360.2), found in the earlier runs, and one gate of ``u_tap1`` at
  (2765.74, 1232.0) with 221.2, near the same pins of that partition (not traced).
  The cause and the fix are in runs/antenna_strict.rst.

Release runs
------------

The sign-off command's release runs on the same layouts, each with its own folder::

    signoff run signoff/pmr_tap.toml --release -j 4 --out build/signoff/release_pmr_tap
    SIGNOFF PASS pmr_tap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/pmr_top.toml --release -j 4 --out build/signoff/release_pmr_top
    SIGNOFF PASS pmr_top: 31 passed; not applicable: frozen, rebuilt, faults

They ran from 13:53 to 14:09 side by side, at 4 jobs each.

The routed picture in the README (runs/pmr_top/routed.png, ``make top-picture-final``)
is drawn from this run's top.
