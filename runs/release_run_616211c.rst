Release run
===========

``make signoff`` was started at 15:13 UTC on 2026-12-23 in a clean clone at commit
``616211c``, beside the limits' lock, with an empty build folder on a newly installed
machine. The partition steps ran at 10 threads and the top's at 8.

At 15:56, during the top's placement, the run was stopped and the clone was moved to
``f338235``, whose only change is the top's synthesis script (the tracking loop's adders
kept out of the generic ABC pass, runs/pmr_top/adders.rst). ``make signoff`` was started
again in the same folder. Every partition step was up to date, and the top was built
again from synthesis.

At 17:26 the top's global route stopped with ``EST-0005``, and every later step of the
run failed for want of its database (see below). The flow was fixed in ``35f544a``, the
clone was moved to ``fa4ea6c`` (that fix and a run record), and the top was started
again from its global route with ``make signoff SIGNOFF_BUILD="top-gds top-eco
top-eco-install"``, while the partition's sign-off (``make signoff-tap``) ran beside it
on four other cores. The steps of the run are therefore the ones that ``make signoff``
names, but they were not made by one invocation.

Partition
---------

Synthesis to the GDS took 46 minutes. The port diodes went in before global route, and
the ECO stage found nothing to repair on its own extraction and left the database
unchanged, with the figures of the previous release run::

    [INFO FLW-0980] eco: no setup, hold, slew or capacitance violation, the database stands
                                   before      after
    setup WNS slow (ns)             0.089      0.089
    hold WNS fast (ns)              0.053      0.053
    slew violations                     0          0

``make signoff-tap`` (with ``--record``) gave SIGNOFF PASS with 29 classes, and the
release run on the same layout, ``signoff run signoff/pmr_tap.toml --release``, finished
at 18:46::

    SIGNOFF PASS pmr_tap: 30 passed; not applicable: frozen, rebuilt, levels, faults

The partition's figures equal those of the release run at ``d4f52b6``: setup +0.089 ns
at slow, hold +0.053 ns at fast, 382,844 um2 of cells, 1,547,343 um of wire and 32.2 mW
at the workload. A first release run on this layout reported the lock as not
applicable, because the clone had been made where the limits' lock was not beside it,
and was made again with the lock in place.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - TNS (ns)
     - Hold WNS, fast (ns)
   * - placement (25 endpoints)
     - -0.173
     - -1.6
     - not repaired
   * - clock tree and repair
     - -0.007
     - -0.007
     - +0.041
   * - first global route
     - -1.371
     - -89.6
     - -0.122
   * - global route, gated trees balanced
     - -0.921
     - -47.6
     - -0.450
   * - after slew, setup and hold repair (35 endpoints)
     - -0.164
     - -12.4
     - -
   * - after the antenna repair's full reroute and repair (51 endpoints)
     - -0.309
     - -19.9
     - -
   * - end of global route (70 endpoints)
     - -1.646
     - -35.4
     - -0.429

The tracking loop no longer limits the top before global route. The worst placed paths
are the pitch estimator's accumulators (``weight_column`` to ``back[37]``), and they
stay the worst after each setup repair.

The antenna repair at global route put 64 jumpers and 40 diodes into the routes of a
congested design, and the router's own reroute inside it left no routes, so the
estimate that follows stopped::

    [INFO GRT-0302] Inserted 62 jumpers for 56 nets.
    [INFO GRT-0015] Inserted 38 diodes.
    ...
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The stage now routes every net again when no routes are left (``35f544a``), which the
second start met (``FLW-0944``). That full reroute overflowed over much of the die
(7,992 entries in its congestion report, against 56 for the first global route), and
each later incremental route reported congestion (``GRT-0115``). The last incremental
route follows the last repair, and the nets that it took round the congestion came
back unrepaired: a partition configuration input (``u_tap2/cfg_coef_wdata[28]``) at
4.50 ns of slew, and setup at -1.646 ns from ``pick_q[3]`` to ``sum_minus[21]`` in the
tracking loop.

Detailed routing started at 18:40 on that database and was stopped at 18:54, still in
its first pass (30% of it done with 11,471 violations), since it could not finish within
the session and the database it routed missed setup by 1.6 ns. The top of this run is
therefore not routed, and its ECO, sign-off, own checks and hand-off views were not run.

Cause and fix
-------------

``repair_antennas`` reroutes the nets that it changes, and it takes the
``-allow_congestion`` flag of ``global_route``. The stage called it without the flag, so
in the congested design its reroute failed and dropped every route. The full reroute
that ``35f544a`` put in its place overflowed far more widely than the first global
route of the same stage, which suggests that the failed reroute had left usage behind.
The repair now allows congestion, and the full reroute stays only as a fallback. The
fix was judged at global route on this run's tree database, at 12 threads beside the
stopped run (below).

.. list-table::
   :header-rows: 1

   * - Step of global route
     - Full reroute (``35f544a``, release run)
     - Repair allowed congestion (``c86e265``)
   * - antenna repair
     - 64 jumpers, 40 diodes, then no routes (``FLW-0944``)
     - 64 jumpers, 45 diodes, routes kept
   * - setup repair after it (ns)
     - -0.309 (51 endpoints)
     - -0.226 (40 endpoints)
   * - last setup repair (ns)
     - -0.476 (63 endpoints)
     - -0.234 (53 endpoints)
   * - end of global route, setup at slow (ns)
     - -1.646
     - -2.051 (``scan_in[13]`` to ``u_tap1``)
   * - end of global route, hold at fast (ns)
     - -0.429
     - -0.270
   * - congestion entries
     - 56 at the first route, 7,992 at the full reroute, none written for the last
     - 6,507 at the last route
   * - pins over the transition limit
     - not counted
     - 203, worst 8.99 ns at a partition diode

The flag removes the lost routes, but not the collapse at the end of the stage. The last
incremental route follows the last repair, and its report lists 6,507 overflowing
cells of the routing grid, 756 of them vertical wires over the partitions, where the
top has no vertical capacity (``capacity:0 usage:1``, nets such as
``u_axi_regs/net8626``). The nets that it detours are not repaired again, so the stage
ends with setup and transition far worse than its last repair reported. That ordering,
and where the repair buffers that need those wires are placed, are the next work on the
top. The first global route of the same stage had 56 entries, all east of the
partitions.

A third run of the stage on the same tree database made the last route in full, with
rip-up and 30 congestion iterations, in place of the incremental one:

.. list-table::
   :header-rows: 1

   * - End of global route
     - Last route incremental (``c86e265``)
     - Last route in full
   * - setup at slow (ns)
     - -2.051 (49 endpoints)
     - -0.419 (52 endpoints, ``pick_q[0]`` to ``sum_minus[24]``)
   * - hold at fast (ns)
     - -0.270 (TNS -0.6)
     - -0.495 (TNS -113.6, ``u_axi_regs`` to ``u_track_loop``)
   * - congestion entries of the last route
     - 6,507
     - 3,389
   * - pins over the transition limit
     - 203, worst 8.99 ns
     - 130, worst 1.63 ns

The full route takes setup and transition most of the way back to what the last repair
reported, and the flow keeps it. It also reroutes the clock nets whose gated trees the
stage had balanced on the first route, and hold at fast falls on the crossings from the
AXI registers into the tracking loop. That hold, and the 3,389 overflowing cells, were
not repaired in any routed layout.

Not run: detailed routing, the ECO stage, sign-off, flat timing, targets, the hand-off
views and the strict antenna deck on the top of either attempt.

