Release run (release 1.4)
=========================

Release 1.4 is a new layout of both levels, version ``0x03``, from the RTL that mends
five defects at the ports and registers and from constraints that time the scan enable
in shift. Its run was one ``make signoff`` from an empty build folder in a clean clone at
commit ``0eeabae``, started at 03:12 UTC on 2026-12-26, beside the limits' lock::

    make signoff JOBS=8

The target fixes the thread counts and CPU sets of the build steps itself (the
partition at 10 threads, the top at 12 on cores 0 to 11). At 04:48, while the top was in
detailed routing, the clone was moved to commit ``88358c2``, which changes only
``doc/plan.rst``, ``doc/floorplan.rst`` and ``signoff/pending`` against ``0eeabae``, so
that the run's sign-off steps read the pending list.
The limits' lock (``../shared/lock``) was put beside the clone at 05:44, before the
sign-off steps, so that the ``lock`` class runs in them.

The run ended at 06:43:55 (3 hours 32 minutes) with ``signoff: failed: checks``. Every
build step passed, both sign-off runs gave SIGNOFF OPEN, each on an item of
``signoff/pending`` alone, the hand-off views were written with every SDC checked, and
the integration notes were written and checked (``integration-check: PASS``). Two own
checks failed: flat timing in shift at slow, on the scan enable, and the strict antenna
deck. ``runs/signoff.csv`` and ``doc/integration.rst`` come from this run. The pictures
were made in the same clone from its final GDS (``make tap-picture-final
top-picture-final``), and the flat timing check's failing input below was run on its
views.

Three earlier starts that decided the partition's outline are recorded under Outline.
The sign-off command was later run again on the same layouts, with the partition's goal
at its outline, and gave SIGNOFF PASS at both levels (Sign-off at the partition's outline
goal, below).

Outline
-------

The partition's width is the cell area at 52% of the free rows plus the macros and
their halos, rounded to a 4.8 um step (doc/floorplan.rst). Release 1.4's two flip-flops
that carry a coefficient read's half select took the width needed from 2,764.1 um to
2,765.3 um, past a step. Four outlines were built from the same netlist (288,907 um2 of
cells with scan flops):

.. list-table::
   :header-rows: 1

   * - Start, commit
     - Outline (um)
     - Die area (um2)
     - Global route
     - Outcome
   * - 01:23, ``8bd4b78``
     - 2,769.6 by 462.0, rounded up
     - 1,279,555
     - no overflow, 258 SRAM inputs behind a delay cell
     - stopped at the partition's ECO, since the outline is over the die-area goal of
       1,277,400 um2
   * - 02:23, ``a52f874``
     - 2,764.8 by 462.0, the nearest step (a start at 52.02%)
     - 1,277,338
     - 339 overflows (Metal2 42, Metal3 26, Metal4 165, Metal5 106), east of the line
       banks between x = 2,200 and 2,700 um
     - stopped on ``GRT-0232`` in the incremental routes of the SRAM hold repair
   * - 03:12, ``8b75848``
     - 2,769.6 by 461.16, the core of the first start, one row of margin at the north
     - 1,277,229
     - 519 overflows (Metal4 226, Metal5 168)
     - stopped at global route
   * - 03:12, ``0eeabae``
     - 2,769.6 by 462.0, rounded up
     - 1,279,555
     - no overflow, as in the first start
     - this run

The congested starts left their overflow on Metal4 and Metal5 where the east pins meet
the correlator and output logic, and came with 3% more wire at global route (2,009,786
against 1,945,814 um), so global placement lands differently there on outlines 4.8 um or
0.84 um apart; the reason was not traced. The release takes the outline that routed, and
its die-area goal stays open in ``signoff/pending``::

    pmr_tap:goals:die_area_um2  1,279,555 um2 (2,769.6 by 462.0 um) against 1,277,400 ...
    pmr_top:levels              the partition's run is open on its die-area goal alone

The top keeps its 3,356.64 by 2,097.90 um outline, since the fence column, not the
partition's width, sets its height; its floorplan was checked with abstracts of both
partition widths before the run.

Partition
---------

The partition ran from 03:12 to 04:08: synthesis and the floorplan by 03:14, global route
by 03:35 with no overflow, the detailed route by 03:53 with no violation, the merged GDS
at 04:02, and its ECO and three timing views, one corner a session, by 04:08. Global
route's SRAM hold repair put 258 SRAM inputs behind a delay cell (``FLW-0916``). On the
flow's own extraction the routed partition read setup +0.212 ns at slow and hold +0.072
ns at fast. The ECO made six drivers a size stronger for the transition target and
added four hold buffers::

    [INFO FLW-0984] eco: 6 drivers a size stronger, 1 left to buffering
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO FLW-0981] eco: 11 cells new, resized or moved, 0 removed, 359 nets to route again
    tap-eco-install: the ECO's layout replaces the routed one, kept as 6_routed.*

Against release 1.3's partition the synthesized cells went from 16,942 to 16,945, the
width from 2,764.8 to 2,769.6 um, and sign-off's setup slack from +0.410 to +0.210 ns.

Top
---

The top ran from 04:08 to 05:49: placement by 04:10, the tree by 04:13, the balancing of
its gated trees by 04:16, global route by 04:28, the detailed route with two rounds of
antenna repair and the merged GDS by 05:31, and its ECO from 05:31 to 05:49. The flow's
own figures at each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - after the tree
     - +0.274
     - +0.006
   * - end of global route, no overflow
     - +0.246
     - -0.042
   * - routed, on sign-off's extraction (ECO start)
     - +0.529
     - -0.068 (61 endpoints under the 0.05 ns target)
   * - after the ECO
     - +0.484
     - +0.052

The ECO added 61 hold buffers and one buffer at the fence for a partition output, left
no pin over a transition, capacitance or hold target, and routed its 124 nets with no
violation::

    [INFO RSZ-0046] Found 61 endpoints with hold violations.
    [INFO FLW-0981] eco: 62 cells new, resized or moved, 0 removed, 124 nets to route again
    top-eco-install: the ECO's layout replaces the routed one, kept as routed.*

Release 1.2's top needed its ECO to repair setup (-0.134 to +0.208 ns); this one started
the ECO with +0.529 ns.

Sign-off
--------

``make signoff-tap`` (05:49 to 06:04), then ``make signoff-top`` beside the own checks
and the strict antenna deck::

    OPEN  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 1.2796e+06 (at most 1.2774e+06) [open: 1,279,555 um2 ...]
    SIGNOFF OPEN pmr_tap (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN pmr_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The top's ``levels`` class is open only because it reads the partition's verdict,
``OPEN``. Every other class passes at both levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pmr_tap``
     - ``pmr_top``
   * - setup, slow, functional (ns)
     - +0.210
     - +0.484
   * - hold, fast (ns)
     - +0.071
     - +0.052
   * - setup, slow, shift (ns)
     - +13.561
     - +2.862 (on the partitions' views)
   * - worst transition against its limit (ns)
     - 0.512 against 0.595 (SRAM data pin)
     - 0.780 against 0.87 (a partition input's diode)
   * - static IR drop
     - 0.122%
     - 0.157% (VSS), 0.078% (VDD)
   * - router and deck DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - mutants, control mutants
     - 86.7%, 95%
     - 90%, 90%
   * - coverage, lines and branches
     - 99.3%, 98.4%
     - 99.2%, 98.4%
   * - cells, area (um2)
     - 16,945 logic, 387,875
     - 28,190 own logic, 588,858

Both runs wrote their figures to ``runs/signoff.csv``. Against release 1.3 the partition
lost 0.200 ns of setup and the top gained 0.276 ns, and the partition's timed endpoints
rose from 15,950 to 18,453, since the shift mode now times ``scan_en`` and the paths it
opens. The partition's drawn mutant 92 (``next_run`` inverted in the busy line start's
condition) is caught by the idle case of the ``registers`` run.

Own checks
----------

Scan shift through the partition's 8 chains and the top's 40 (69,073 bits), four-state
(23,066 cycles, no control output unknown), the sky130 netlist on the bench (all twelve
runs identical), the floorplan targets (partition placed at 59.8%, 60.6% with its spares;
fence 63.7%; worst clock offset 0.298 ns, the delayed tree 0.551 ns), the spare check and
the version check (``PASS version 0x03, rtl/axi_regs.sv gives 0x03``) passed. Flat timing
passed in the functional mode at slow and fast and in shift at fast, and failed in
shift at slow on the scan enable (below). The strict antenna deck failed::

    /var/cache/tomar-pmr/r14w/build/antenna/pmr_top.lyrdb: 98 items
      FAIL   Ant.b_TopMetal2    ratio    246.3 limit 200.0 at (2778.22,1745.905)
      FAIL   Ant.b_TopMetal2    ratio    265.4 limit 200.0 at (2783.5,1766.555)
    antenna-strict: FAIL, 16 items over 1.10 times their limit

The 16 items are two gates inside ``u_tap0`` near its east edge, each counted on Metal4
to TopMetal2 and at two spots; the partition's own GDS has 8 items, none over 1.1 times
its limit. Sign-off's antenna and DRC checks pass at both levels. The nets were not
traced in this run, and the item stands in ``signoff/pending``.

Scan enable in shift
--------------------

The shift mode now leaves ``scan_en`` free, and ``make flat-sta`` reports the enable's
worst setup and hold in shift over the flat hierarchy::

    flat_sta: pmr_top shift slow: setup into u_tap0 -2.118 ns
    flat_sta: pmr_top shift slow: scan_en setup -2.118 ns over 13647 endpoints
    flat_sta: pmr_top shift slow: scan_en hold 0.349 ns over 13647 endpoints
    flat_sta: pmr_top shift slow: FAIL, setup slack -2.118 ns, scan_en setup slack -2.118 ns
    flat_sta: pmr_top shift fast: scan_en hold 0.084 ns over 13647 endpoints

The worst path leaves the port at 11.03 ns (8 ns of budget after the clock's arrival),
passes a delay cell, an input buffer and 64 ``sg13g2_buf_1`` of 7 or 8 loads each,
which the top's placement repair strung as a chain, reaches ``u_tap0``'s pin at 39.03
ns and its flop at 44.03 ns, against 41.91 ns required. Into ``u_tap1`` to ``u_tap3``,
nearer the chain's head, setup is +7.133, +14.100 and +20.944 ns. The partition's own
budget gives the enable 20 ns after the clock; the chain delivers it at about 36 ns.
The top's sign-off passes shift at +2.862 ns because the partitions' views carry only a
hold arc on ``scan_en`` (``hold_rising``, 0.370 and 0.544 ns), and the views are written
in the functional mode, where the flow cuts the enable's setup. The miss stands in
``signoff/pending``; the integration notes give the tester's margin (5.8 ns of input
delay, or a shift period of 42.2 ns).

The check was seen failing on the SDC before the change, which held ``scan_en`` at 1 in
shift (``git show 2f8ec78:constraints/pmr_top.sdc``), on the same views::

    flat_sta: pmr_top shift slow: scan_en setup - ns over 0 endpoints
    flat_sta: pmr_top shift slow: FAIL, no timed setup path from scan_en, no timed hold path from scan_en

Sign-off at the partition's outline goal
----------------------------------------

The partition's die-area goal was then set in the locked limits to its outline at 52%,
2,769.6 by 462.0 um (at most 1,279,600 um2), and copied unedited into the project
(``642cb8d``). The sign-off command was run again at both levels on this run's layouts,
in the same clone and build folder moved to that commit, with the lock beside it::

    make signoff-tap JOBS=8     # from 07:31, about 15 minutes
    make signoff-top JOBS=8     # not reached

The partition's run failed on the pending list alone::

    FAIL  goals        1 of 2 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row pmr_tap:goals:die_area_um2: remove the row
    SIGNOFF FAIL pmr_tap (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

With the rows ``pmr_tap:goals:die_area_um2`` and ``pmr_top:levels`` removed
(``714e95c``), both runs were made again (07:48 to 08:01 and 08:01 to 08:20)::

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS pmr_tap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS pmr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every figure of both reports equals the first sign-off's, apart from the RTL
simulation's run time, so ``runs/signoff.csv`` did not change. The parasitics that the
runs extracted differ from the first runs' only in their date line. The own checks and
the strict antenna deck were not run again, since the layouts did not change, and the
rows ``flat-sta`` and ``antenna-strict`` stay in ``signoff/pending``.

The release bars were then run at both levels side by side (08:26 to 08:36 and 08:26 to
08:41), each compared with ``runs/signoff.csv``::

    signoff run signoff/pmr_tap.toml --release -j 6 --out build/signoff/release_pmr_tap
    signoff run signoff/pmr_top.toml --release -j 6 --out build/signoff/release_pmr_top

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pmr_tap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pmr_top: 31 passed; not applicable: frozen, rebuilt, faults

Both note that the kit's extra rules were not run, since each level has over 10,000
cells.

What was not run
----------------

No second build from empty
was made, so the layout's repeatability at this commit was not checked. The scan
enable's chain and the two antenna gates were found in this run and not repaired: a
rebuilt enable tree needs either a shift-mode view of the partition with a setup arc on
``scan_en`` or a budget at the partitions' ``scan_en`` pins in the top's flow, and a new
top layout. The SRAM hold repair of global route put 258 SRAM inputs behind a delay cell,
where an earlier record of the partition (runs/pmr_tap/closure.rst) has 118; the
difference was not examined.
