pmr_tap clock tree and routing
==============================

The placed partition was taken to GDS with ``make tap-cts tap-groute tap-route tap-gds
tap-abstract-final``, on 8 threads, from a fresh synthesis and placement of the RTL as it
stood. The stages after placement read ``flow/pmr_tap/route.mk``, which includes the
placement's ``config.mk`` and adds their own settings, so that a change to them does not
rebuild synthesis and placement. The synthesized partition has 16,927 cells, and its die
is 2,764.8 by 462.0 um.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - Run time
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WS (ns)
   * - Synthesis to placement
     - ``tap-place``
     - 2 min 29 s
     - +0.989
     - 0
     - -0.113
   * - Clock tree, before repair
     - ``tap-cts``
     - 
     - +0.739
     - 0
     - -0.374
   * - Clock tree, after repair
     - ``tap-cts``
     - 49 s
     - +0.739
     - 0
     - +0.051
   * - Global route
     - ``tap-groute``
     - 2 min 50 s
     - +0.767
     - 0
     - +0.016
   * - Detailed route, fill
     - ``tap-route``
     - stopped at 23 min 38 s; 16 min 16 s to the third iteration
     - 
     - 
     - 
   * - Final database, extraction, GDS
     - ``tap-gds``
     - 1 min 12 s
     - +0.66
     - 0
     - 4 hold misses

These are the flow's own figures in functional mode with the scan enable left free,
both corners loaded (setup at slow_1p08V_125C, hold at fast_1p32V_m40C). Placement uses
ideal clocks and estimated wires, the clock tree stage propagated clocks and estimated
wires, global routing the router's wires. Sign-off's own figures are in the first
sign-off record.

Clock tree
----------

The clock enters at the east edge and reaches 2,491 registers, 10 clock gates and the
eight clock pins of the five SRAMs along a strip 2.7 mm long. The flow's tree builder was
run with a cluster size of 8, so that no leaf exceeds Liberty's fanout limit, and
buffers 200 um apart on the trunk. Its branch points are not held to that limit, which
the first sign-off run shows. Its H-tree does not suit the strip: the leaves of one
branch lay up to 1,900 um apart, and the registers of the input window at the west end
came 0.6 ns after the mean. Two changes before the builder runs
(``flow/pmr_tap/clock_branches.tcl``) fix that:

- Each SRAM is clocked through a buffer of its own, placed in the first row past the
  halo on its pin side. The builder then balances it against the registers as it does a
  clock gate, instead of building a separate macro tree that clocked the SRAMs early.
- The ungated registers are cut into bands 400 um wide, each behind a buffer at the
  band's centroid, so that each tree the builder makes covers a compact region.

.. list-table::
   :header-rows: 1

   * - Tree
     - Register arrival, slow (ns)
     - Register arrival, fast (ns)
     - Hold buffers
     - Setup WNS after repair (ns)
   * - Builder alone, SRAMs hung on leaf nets after it
     - 2.25 to 2.92
     - 1.15 to 1.71
     - 550
     - -0.761
   * - SRAM branches
     - 2.38 to 3.15
     - 1.24 to 1.78
     - 439
     - +0.104
   * - SRAM and register bands
     - 2.20 to 2.61, mean 2.37
     - 1.13 to 1.37, mean 1.26
     - 279
     - +0.739

::

    [INFO FLW-0913] clock: clk at slow, 2499 registers from 2.199 to 2.611 ns, mean 2.374, 5% to 95% 2.280 to 2.540
    [INFO FLW-0913] clock: clk at fast, 2499 registers from 1.134 to 1.366 ns, mean 1.263, 5% to 95% 1.190 to 1.348

The first two rows come from the floorplan before the passage was widened (see below).
There, with the bands, the SRAM clock pins arrived 0.05 to 0.2 ns after the registers'
mean at the slow corner. Hanging the SRAM pins on the nearest leaf nets after the tree was built, the first
approach, put up to 280 um of wire on those leaves and clocked their registers 0.3 ns
late, and the nearest ungated leaf to the coefficient banks lay 1,000 um away. The
flow's ``report_clock_skew`` reads 1.6 ns here, since it counts the clock gates' own
pins, which the builder clocks early on purpose.

After the tree, ``flow/pmr_tap/clock.tcl`` sets ``::clock_tree_built``, reads the SDC
again so that the port budgets count from the mean register arrival, repairs setup, then
hold with a margin of 0.05 ns at both corners, then setup again without removing the
hold buffers. Hold repair added 279 buffers and left setup unchanged.

Clock nets above the leaves (225 nets) carry a rule of double width and spacing on
Metal2 to Metal5, and every clock net is routed on Metal3 to Metal5. The rule is set
just before detailed routing (``flow/pmr_tap/detail_route.tcl``). With it on all 781
clock nets at global routing, the router's first pass read 38,500 edges of overflow
against 6,500 without it, and it then dropped the rule net by net (GRT-0273), restarting
its iterations each time.

Global route
------------

The first global routes of the placed partition overflowed in two places: at the east
pins, and around the corners of the odd line bank and the profile bank, where the nets
from the east pins to the coefficient banks pass between them. Over the SRAMs themselves
the router sees no horizontal capacity, which the Metal5 straps do not explain (removing
them changed nothing), so those nets have to go through the 40 um passage.

.. list-table::
   :header-rows: 1

   * - Floorplan and adjustments
     - Overflow after 30 iterations
   * - Passage 40 um, east column 240 um, Metal2 0.65, Metal3 0.35, Metal4 0.15, Metal5 0.1
     - about 1,700 (GRT-0116)
   * - Passage 80 um, east column 200 um, the same adjustments
     - 238, all at the east pins
   * - The same with Metal3 0.2, Metal5 0.0
     - 28
   * - The same with Metal2 0.5, Metal4 0.0
     - 10

A region adjustment over the pin band was tried first. The router can only lower
capacity in a region: every value tried cut the totals (Metal2 from 67,478 to 67,302
tracks) and warned of an underflow (GRT-0113), and one set below the layer adjustments
wrapped the capacities to 65,532. The layer adjustments of the whole partition were
lowered instead (``flow/pmr_tap/global_route.tcl``), and the passage between the line
banks and the profile bank was widened from 40 to 80 um by narrowing the east column
from 240 to 200 um (``flow/pmr_tap/macro_plan.tcl``). The die width and the utilization
are unchanged.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           95656         45565           47.63%             0 /  0 /  0
    Metal3          188875         92078           48.75%             1 /  0 /  1
    Metal4          202158         21246           10.51%             0 /  1 /  3
    Metal5          253684         45891           18.09%             1 /  0 /  6
    Total           740373        204780           27.66%             2 /  1 / 10

The last 10 edges lie in front of the east pins. The flow's own global route step stops
on any overflow once it routes incrementally after its repairs (GRT-0116 and GRT-0232,
with ``-allow_congestion`` too), so ``flow/pmr_tap/global_route_run.tcl`` stands in for
it: one global route that allows the overflow. It does no repair, since timing was met
after the tree, and that left the slew and capacitance of the routed wires unchecked,
which the first sign-off run then found.

Detailed route
--------------

Plain fill (``sg13g2_fill_8`` down to ``sg13g2_fill_1``) goes into the rows before the
detailed router runs. After it, ``flow/pmr_tap/antenna.tcl`` takes the fill out for
each round of antenna repair, so that the diodes find free sites, puts it back and
routes again.

The detailed router did not converge. Its violations fell quickly at first and then
stopped falling, and from the fourth iteration it ran on one worker, on the last
region left:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations
     - 8,738
     - 2,590
     - 2,376
     - 674
     - 642
   * - Elapsed
     - 3 min 15 s
     - 2 min 18 s
     - 2 min 30 s
     - 7 min 44 s
     - 6 min 3 s

::

    [INFO DRT-0199]   Number of violations = 642.
    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing       12     25     93     18
    Short               42    103    173    176

The run was stopped after 23 min 38 s, in the fifth iteration. The database for
sign-off was routed again from the same global route with the router stopped after
its third iteration (``DETAILED_ROUTE_END_ITERATION=3`` and ``PMR_ANTENNA_ROUNDS=0`` on
make's command line), so that it is a routed layout with known violations and without
the antenna repair rounds.

Of the 674 violations left, 635 lie within 65 um of the east edge and below 100 um,
in front of the pins, and the rest are scattered. They are the shorts and spacing
misses of the pin band: 391 pins on 90 um, two to each 0.42 um track on Metal3 and
Metal5, leave the router no room to step down to Metal2 and Metal4 beside the pins.
The fix is in the pin plan, not in the router's settings: a taller band or a third
layer for the pins.

The final stage reads WNS +0.66 ns and TNS 0 at the slow corner on extracted
parasitics. Its own report shows four hold misses, and eight clock buffers above
Liberty's fanout limit of 8, up to 64 (``clkbuf_0_u_profile/clk_stream``): without
``-sink_clustering_enable`` the tree builder limits the leaves only, and not the
branch points of the trees behind the clock gates. ``drt_antennas.log`` lists the
antenna violations that the skipped repair rounds leave.

Not checked
-----------

The detailed route is not clean and carries no antenna repair, so the GDS is a first
view for sign-off and not a candidate. The views that ``make tap-abstract-final``
writes come from this database. The full ``make tap-route`` with its antenna rounds
did not finish inside the time set for this run, and ``make tap-gds`` and
``tap-abstract-final`` were run on the stopped route's database through the same
flow steps, in a work folder of their own.
