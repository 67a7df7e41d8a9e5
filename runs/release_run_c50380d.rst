Release run (release 1.6)
=========================

Release 1.6 is a new layout of both levels from release 1.5's RTL and constraints. The
partition moves a port gate with no free site beside it up to 120 um, so that every gate
that a partition input drives has a diode of its own (runs/antenna_strict.rst), and the
top's ECO holds the buffers behind partition outputs beside the partitions' pins
(runs/eco.rst, Fence buffers held beside the partitions' pins). Its run was ``make
signoff`` in a clean clone at commit ``73966b0`` beside the limits' lock, with an empty
build folder, started at 23:56 UTC on 2026-12-26::

    make signoff JOBS=8

The partition and the top were built from empty, and the partition's sign-off passed.
The top's sign-off failed on one net's transition, which its ECO had not mended. The ECO
script was corrected (commit ``4631cc3``), the top's ECO ran again on the same routed
top, and the top's sign-off, the own checks, the strict antenna deck and the integration
notes ran again on the result. No other stage's input changed between the two commits,
so ``make signoff`` at ``4631cc3`` runs the same stages on the same inputs. That run
itself was not made (Not run, below).

Partition
---------

Synthesis, floorplan, placement and the tree ran to 00:00, global route to 00:12 and
detailed routing to 00:25. Global route put 258 SRAM inputs behind a delay cell for hold,
as in release 1.5, and the gate diodes followed::

    [INFO FLW-0936] antenna: 425 gate diodes added, 91 of them beside a gate moved to make room, 17 gates with a diode in reach, 24 with no free site in reach
    [INFO FLW-0936] antenna: 7 gate diodes added, 0 of them beside a gate moved to make room, 439 gates with a diode in reach, 20 with no free site in reach

Every port gate has a diode. The 20 gates without one are the profile bank's address and
enable inputs, as in release 1.5. Both lines equal those of the trial partition built
from release 1.5's tree database (runs/antenna_strict.rst). Global route ended with
congestion warnings, and detailed routing with no violation. On sign-off's extraction
the routed partition read setup +0.168 ns at slow and hold +0.070 ns at fast, with eight
pins over their transition limit. The ECO made 11 drivers a size stronger and added
three hold buffers, and routed 371 nets with no violation:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO
   * - setup, slow (ns)
     - +0.168
     - +0.169
   * - hold, fast (ns)
     - +0.070
     - +0.073
   * - pins over their transition limit, over nine tenths of it
     - 8, 34
     - 0, 0

The ECO ended at 00:33, and the partition's views were written by 00:34.

Top
---

The top ran from 00:33 to 01:39: placement by 00:39, the tree by 00:41, global route with
no overflow (setup +0.086 ns at slow, hold -0.064 ns at fast on the flow's estimates),
then detailed routing with no violation after two rounds of antenna repair, and the
merged GDS by 01:28. On sign-off's extraction the routed top read setup +0.469 ns at slow
and hold -0.132 ns at fast, 32 endpoints under the ECO's hold target of 0.05 ns and three
pins over their transition limit, all behind partition outputs.

The ECO at ``73966b0`` left two of those pins over the limit, and the top's sign-off
failed on them::

    FAIL  electrical   17 of 19 items passed, 90 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst eco_partition_buffer_015839/A 0.8804 ns (at most 0.87), u_tap2/trk_rpt_sad_plus[1] 0.8804 ns (at most 0.87)
    SIGNOFF FAIL pmr_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The legalizer had moved the fence buffer of that net 165 um from the partition's pin
(runs/eco.rst). At ``4631cc3`` the ECO ran again from the routed top (``routed.odb`` and
``routed.gds`` of the run, which stand for the top's ``final.odb`` and ``final.gds``
before an ECO), with the thread count of ``make signoff``, and its result replaced the
first ECO's through ``make top-eco-install``. It added 33 hold buffers and held three
of its six fence buffers beside their pins:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - ECO at ``73966b0``
     - ECO at ``4631cc3``
   * - setup, slow (ns)
     - +0.469
     - +0.464
     - +0.464
   * - hold, fast (ns)
     - -0.132
     - +0.048
     - +0.048
   * - pins over their transition limit, over nine tenths of it
     - 3, 18
     - 2, 9
     - 0, 4

One endpoint stays at +0.048 ns, under the ECO's hold target and inside sign-off's
limit, as in release 1.5.

Sign-off
--------

Both levels passed::

    SIGNOFF PASS pmr_tap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pmr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pmr_tap``
     - ``pmr_top``
   * - setup, slow, functional (ns)
     - +0.169
     - +0.464
   * - hold, fast (ns)
     - +0.073
     - +0.048
   * - setup, slow, shift (ns)
     - +14.252
     - +5.621 (on the partitions' views)
   * - worst transition against its limit, slow (ns)
     - 0.783 against 0.87
     - 0.828 against 0.87 (a fence buffer behind ``u_tap2``)
   * - static IR drop
     - 0.123% (VDD), 0.100% (VSS)
     - 0.104% (VDD), 0.173% (VSS)
   * - router and deck DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - mutants, control mutants
     - 86.7%, 95%
     - 90%, 90%
   * - coverage, lines and branches
     - 99.3%, 98.4%
     - 99.2%, 98.4%
   * - standard-cell area (um2)
     - 390,080
     - 589,364

Both runs wrote their figures to ``runs/signoff.csv``. Against release 1.5 the
partition gained 0.012 ns of setup and the top 0.229 ns, and the top's hold at fast is +0.048 ns in both.

The release bars then ran at both levels on the same layouts, each comparing its figures
with ``runs/signoff.csv``::

    signoff run signoff/pmr_tap.toml --release -j 5 --out build/signoff/release_pmr_tap
    signoff run signoff/pmr_top.toml --release -j 5 --out build/signoff/release_pmr_top

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pmr_tap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pmr_top: 31 passed; not applicable: frozen, rebuilt, faults

Own checks
----------

Scan shift through all 40 chains (69,073 bits), the four-state simulation, the sky130
netlist on the bench, the floorplan targets and the clock report, the spare check, the
version check (``PASS version 0x03, rtl/axi_regs.sv gives 0x03``) and the hand-off views
passed, and the integration notes were written and checked (``integration-check: PASS``).

Flat timing passed in both modes at both corners. In shift the scan enable meets its
setup by less than in release 1.5::

    flat_sta: pmr_top shift slow: scan_en setup 1.040 ns over 13647 endpoints
    flat_sta: pmr_top shift slow: scan_en hold 0.342 ns over 13647 endpoints
    flat_sta: pmr_top shift fast: scan_en hold 0.071 ns over 13647 endpoints

The worst path runs into ``u_tap0``, the partition farthest from the enable's pin on the
south edge (into ``u_tap3`` the margin is 19.888 ns). Release 1.5 met it by 4.149 ns and
release 1.4 missed it by 2.118 ns. The flow of the scan enable did not change between
them, since the partitions' views carry no setup arc on ``scan_en`` and the top's flow
does not time the enable into the partitions, so the margin is that of each placement.

The strict antenna deck passed::

    build/antenna/pmr_tap.lyrdb: 0 items
    build/antenna/pmr_top.lyrdb: 10 items
      stands Ant.b_Metal3       ratio    205.8 limit 200.0 at (2852.045,866.265)
      ...
    antenna-strict: PASS, no item over 1.10 times its limit

The partition has no item. The top's ten items are one gate of two fingers, counted on
Metal3 to TopMetal2: the input of ``place13077``, a buffer of the top at the fence's west
edge on the net that carries ``cfg_coef_wdata[58]`` into ``u_tap2``, at 205.8 against
200, inside the allowance. No item lies inside a
partition, and release 1.5's gate behind ``cfg_coef_wdata[14]`` is gone.

The layout pictures were made in the same clone from its final GDS (``make
tap-picture-final top-picture-final``).

Not run
-------

No second build from empty was made, so the layout's repeatability at this commit was
not checked, beyond the partition's gate diodes, which came out as in the trial. The top's
ECO at ``4631cc3`` ran on the routed top of the run at ``73966b0``, not in a ``make
signoff`` of its own.
