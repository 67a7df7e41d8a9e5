Release run (release 1.1)
=========================

``make signoff`` was started at 16:24 UTC on 2026-12-24 in a clean clone at commit
``6f8edb4`` with an empty build folder, beside the limits' lock, with the partition at
10 threads and the top at 12::

    make signoff TOP_CPUS=0-11 TOP_THREADS=12 TOP_ROUTE_CPUS=0-11 TOP_ROUTE_THREADS=12 \
        FLOW_CORES=10 JOBS=8

It ended at 19:32 (3 hours 8 minutes) with ``signoff: every step passed``: every build
step passed, both levels gave SIGNOFF PASS, and every own check passed, the strict
antenna deck included. No step ran outside ``make signoff``. ``6f8edb4`` is release 1.1.
It differs from release 1.0 (``9d55478``, runs/release_run_9d55478.rst) only in the
partition's port diodes, which now take fixed sites beside the pins' keep-clear band
(runs/antenna_strict.rst, "Port diodes beside the pins").

The run took an hour longer than that of release 1.0 because both ECO stages repaired
and routed this time, the top's detailed route took 37 minutes against 15, and the top's
DRC class took 1,370 s against 1,008 s.

Partition
---------

Synthesis to the end of global route took from 16:24 to 16:51, the detailed route ended
at 17:08 and the GDS was written at 17:10. The detailed router's violations after each
pass::

    7171 1276 955 33 14 13 13 3 2 2 2, then 1 for 20 passes, 0 after the 32nd
    antenna round (11 pins, 17 diodes): 233 32 10 0

These are the figures of the partition built from the tree in the working build
(runs/antenna_strict.rst), and the ECO below repaired the same six pins with the same
five cells, so the partition repeated exactly at a different thread count.

The ECO stage (17:10 to 17:17) found six pins over the transition limit on its own
extraction, sized two drivers, routed again 349 nets (those it touched and every net
with a non-default rule), and the install step put its layout in place of the routed
one::

                                   before      after
    setup WNS slow (ns)             0.024      0.321
    setup WNS fast (ns)             2.782      2.775
    hold WNS slow (ns)              0.239      0.295
    hold WNS fast (ns)              0.045      0.085
    slew violations                     6          0
    capacitance violations              0          0
    router DRC violations               0          0
    cells added                                    5

    ECO routed

The three timing views (one corner a session) were written from the repaired layout at
17:18. ``make signoff-tap`` (18:36 to 18:52)::

    PASS  drc          3 of 3 items passed, 972 s
    SIGNOFF PASS pmr_tap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.321 ns at slow (``u_resample/rdata_lane`` to ``cfg_coef_rdata[19]``), hold
+0.077 ns at fast (shift mode; +0.085 ns in functional mode, ``u_resample`` lane 1's
``partial[21]`` to the scan input of ``u_line/entry[63]``), worst transition 0.826 ns
at ``wire1633/A`` against 0.87, clock transition 131 ps at typical against 150,
382,869 um2 of cells, 1,543,833 um of wire, 32.2 mW at the workload, static IR drop
0.136% (VDD) and 0.109% (VSS).

Top
---

Synthesis, floorplan, placement and the tree took from 17:17 to 17:24, global route
ended at 17:41, the detailed route with two rounds of antenna repair at 18:18, and the
merged GDS was written at 18:19. The flow's own estimates at each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - placement
     - +0.569
     - not repaired
     - not repaired
   * - clock tree
     - +0.144
     - +0.067
     - +0.003
   * - gated trees balanced
     - -0.542
     - -0.339
     - -0.179
   * - end of global route (no overflow)
     - +0.202
     - +0.000
     - -0.017
   * - routed (flow's extraction)
     - +0.679
     - +0.212
     - +0.014

Every stage reads better than in the run of release 1.0 (placement +0.317, tree -0.649,
routed +0.045 ns), since the top's placement and repairs now see the partition's new
views; the partition's slack at its ports is larger (+0.321 against +0.089 ns). The
detailed router's violations after each pass::

    18641 9049 8472 418 98 85 27 27 0
    antenna round 1 (112 nets): 3964 864 769 17 0
    antenna round 2 (7 nets): 118 6 3 0

The ECO stage (18:19 to 18:36) read the routed top on sign-off's parasitics and found
hold misses at both corners and three pins at 0.88 ns, on the net of ``u_tap1``'s
``trk_rpt_columns[10]``. It buffered that partition output at the fence, inserted 47
hold buffers for 51 endpoints, and routed 96 nets again with one round of antenna
repair::

                                   before      after
    setup WNS slow (ns)             0.652      0.653
    setup WNS fast (ns)             2.963      2.962
    hold WNS slow (ns)             -0.040      0.199
    hold TNS slow (ns)             -0.062      0.000
    hold WNS fast (ns)             -0.064      0.059
    hold TNS fast (ns)             -0.601      0.000
    slew violations                     3          0
    capacitance violations              0          0
    router DRC violations               0          0
    cells added                                   49

    ECO routed

The worst hold miss before the ECO was the scan input of
``u_axi_regs/transfer_addr[6]`` (``s_axi_aclk``) from ``u_out_merge/pix_out_data[113]``
(``clk``), -0.064 ns at fast. The top built in the working build on the same partition
(runs/eco.rst) had routed with hold +0.045 ns at fast and needed no ECO: the detailed
route is not repeatable from build to build, and the ECO took up the difference.
``make signoff-top`` (18:52 to 19:15)::

    PASS  drc          3 of 3 items passed, 1370 s
    SIGNOFF PASS pmr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.653 ns at slow (``u_pitch_est/weight[72]`` to
``u_pitch_est/g_part[7].u_accumulator/back[37]``), hold +0.060 ns at fast
(``u_cfg_bus/coef_done`` to ``u_axi_regs/state[1]``) and +0.199 ns at slow, no pin over
a limit (worst transition 0.855 ns at ``partition_diode_1616/A`` against 0.87; clock
transition 55 ps at typical against 150), static IR drop 0.166% on VSS and 0.092% on
VDD, 578,939 um2 of cells, 2,598,075 um of wire and 147.3 mW at the workload.
runs/signoff.csv holds both levels' figures of this run.

Own checks
----------

- ``make scan-sim``: pass, 40 chains, 2,068 cycles, 69,083 bits at the top; 8 chains,
  1,344 cycles, 8,263 bits in the partition.
- ``make four-state``: PASS, 23,066 cycles, 24 register reads, 0 errors.
- ``make sky130-bench``: PASS, the twelve runs identical cycle for cycle.
- ``make flat-sta``: PASS in both modes at slow and fast.
- ``make targets``: every check passed. The fenced logic is at 58.0% of its free rows at
  the floorplan and 63.8% placed. The worst clock offset against the partitions'
  registers is 0.295 ns (own ``clk`` registers, slow) against 0.5 ns, the partition
  alone 0.319 ns, and the deliberately delayed gated trees 0.515 ns at most against
  1.0 ns.
- ``make handoff``: every view written and every SDC checked (largest difference
  0.0001 ns).
- ``make antenna-strict``: PASS, no item over 1.1 times its limit. The partition's GDS
  has 24 items and the top's 80, all between the limit and 1.1 times it; the largest
  ratio is 202.6, at (525.74, 291.65) in the southern partition (runs/antenna_strict.rst). At release 1.0 the top's GDS
  had 32 items over 1.1 times their limit, up to 424.8.

Release runs
------------

The sign-off command's release runs on the same layouts, each with its own folder, side
by side at 4 jobs each from 19:34::

    signoff run signoff/pmr_tap.toml --release -j 4 --out build/signoff/release_pmr_tap
    SIGNOFF PASS pmr_tap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/pmr_top.toml --release -j 4 --out build/signoff/release_pmr_top
    SIGNOFF PASS pmr_top: 31 passed; not applicable: frozen, rebuilt, faults

They ended at 19:48 and 19:57.

The routed pictures (runs/pmr_top/routed.png, ``make top-picture-final``, and
runs/pmr_tap/routed.png, ``make tap-picture-final``) are drawn from this run's GDS of
each level, after its ECO.
