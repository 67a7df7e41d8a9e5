Release run at d4f52b6
======================

``make signoff`` was started at 12:07 UTC on 2026-12-23 in a clean clone at commit
``d4f52b6``, beside the limits' lock, with an empty build folder. A first start at
``bc406b3`` (11:36) was stopped during the partition's routing, when routability-driven
placement had read worse at every stage of the top (runs/pmr_top/adders.rst) and was
taken out.

At 13:47 the clone was moved to ``cdf83a2``, which removes the partition's electrical
row from the pending list after sign-off had reported that nothing failed under it. No
input of a layout step changed.

Partition
---------

Synthesis to the timing views took 39 minutes at 10 threads. The port diodes went in
before global route (``antenna: 196 diodes at the input ports``), and two rounds of
antenna repair followed detailed routing. The ECO stage found nothing to repair on its
own extraction and left the database unchanged::

    setup WNS slow (ns)             0.089      0.089
    hold WNS fast (ns)              0.053      0.053
    slew violations                     0          0
    no change: the routed database and GDS are copied unchanged

Sign-off of that partition, run on its own with ``--record`` once the views were
written:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow, functional
     - +0.089 ns (``u_resample/rdata_lane`` to ``cfg_coef_rdata[19]``)
   * - Hold, fast, functional
     - +0.053 ns
   * - Worst data transition, slow
     - 0.859 ns against 0.87 (``u_sad/sum_term1[5]``)
   * - Cell area, utilization
     - 382,844 um2, 71.6%
   * - Wire length, vias
     - 1,547,343 um, 158,142
   * - Static IR drop
     - 0.157% VDD, 0.109% VSS
   * - Router DRC, deck DRC, LVS, antennas
     - 0, 0, clean, 0 nets
   * - Power at the workload
     - 32.2 mW

The verdict without the record was SIGNOFF FAIL on ``record`` alone, against the
figures of the earlier partition in ``runs/signoff.csv`` (cell area 369,664 um2,
excepted endpoints 4, wire length 1,507,800 um). A run with ``--record`` then wrote the
partition's figures (SIGNOFF PASS, 29 classes), and the release run on the same layout,
``signoff run signoff/pmr_tap.toml --release``, finished at 14:37::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pmr_tap: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules were not run by the release run ("this is a release of over
10,000 cells"), and density was not checked. The strict antenna deck passes on the same
GDS with no item (runs/antenna_strict.rst).

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - TNS (ns)
     - Hold WNS, fast (ns)
   * - placement (15 endpoints)
     - -0.960
     - -1.5
     - not repaired
   * - clock tree and repair
     - -0.122
     - -0.4
     - +0.020
   * - first global route
     - -1.646
     - -143.3
     - -0.154
   * - global route, gated trees balanced
     - -0.971
     - -96.8
     - -0.234
   * - global route, after setup repair (83 endpoints)
     - -0.395
     - -18.5
     - -

The top's own logic and die are those of the closing run (die 3,356.64 by 2,097.90 um,
fence 776,504 um2). A second setup repair after the hold buffers reached -0.288 ns
(``u_track_loop/phase_b1[18]``). The global route stage had run for about two hours at
4 threads when this record was written, and its incremental routes after repair
reported congestion (``GRT-0115``). The run was still in that stage, so the top was not
routed, signed off or released in it.
