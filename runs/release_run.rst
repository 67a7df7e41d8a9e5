Release run (release 1.7)
=========================

Release 1.7 is a new layout of both levels from release 1.6's RTL and constraints, in
which the partition's clock port drives two ``sg13g2_buf_16`` on the way to its tree's
root (Partition floorplan, section Pins). Its run was ``make signoff`` in a clean clone
at commit ``4d70481`` beside the limits' lock, with an empty build folder, started at
14:33 UTC on 2026-12-28::

    make signoff JOBS=8

The clock transition check (``make clock-transition``, commit ``abfb0ac``) is newer than
that commit and ran afterwards in the same clone on the run's layouts and sign-off
parasitics (Clock transition, below). No other file that a stage reads differs between
the two commits.

Partition
---------

Synthesis, floorplan, placement and the tree ran to 14:42. The tree stage placed the
two buffers of the clock entry::

    [INFO FLW-0917] clock: clkbuf_port_clk3930 at 2743.8 46.6 um ahead of clkbuf_0_clk/A
    [INFO FLW-0917] clock: clkbuf_half_clk3931 at 2133.2 263.6 um ahead of clkbuf_0_clk/A

Global route ran to 15:12 and put 261 SRAM inputs behind a delay cell for hold, then the
gate diodes followed::

    [INFO FLW-0936] antenna: 431 gate diodes added, 94 of them beside a gate moved to make room, 14 gates with a diode in reach, 21 with no free site in reach
    [INFO FLW-0936] antenna: 4 gate diodes added, 0 of them beside a gate moved to make room, 443 gates with a diode in reach, 19 with no free site in reach

The 19 gates without a diode are all inputs of the profile bank: 14 address and enable
inputs, as in release 1.6, and five data inputs (``A_DIN[17]``, ``[18]``, ``[20]``,
``[21]`` and ``[23]``). Global route ended with congestion warnings, and detailed
routing, by 15:39, with no violation. On the flow's extraction the routed partition read
setup -0.174 ns at slow, into the profile bank's data input ``A_DIN[15]`` through three
hold delay cells, and hold +0.069 ns at fast, with three pins over their transition
limit. The ECO made 10 drivers a size stronger, resized two cells on the setup path,
added seven hold buffers and two gate diodes, and routed with no violation:

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - Routed
     - After the ECO
   * - setup, slow (ns)
     - -0.174
     - +0.025
   * - hold, fast (ns)
     - +0.069
     - +0.083
   * - pins over their transition limit, over the ECO's target
     - 3, 25
     - 0, 0

The ECO ended at 15:53, and the partition's views were written by 15:54.

Top
---

The top ran from 15:54: placement by 16:07, the tree by 16:11, global route by 16:37
with no overflow (setup +0.060 ns at slow, hold -0.081 ns at fast on the flow's
estimates), then detailed routing with no violation after two rounds of antenna repair,
by 18:02. The tree stage put the partitions' clock latency at 2.267 ns at slow and
1.115 ns at fast, from the partition's timing views::

    [INFO FLW-0935] clock: partition latency 2.267 ns at slow, 1.115 ns at fast

On the flow's extraction the routed top read setup +0.235 ns at slow and hold -0.134 ns
at fast, with 42 endpoints under the ECO's hold target and no pin over its transition
limit or the ECO's target, so no partition output was buffered at the fence. The ECO
added 37 hold buffers, routed 74 nets again and ended at 18:15:

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - Routed
     - After the ECO
   * - setup, slow (ns)
     - +0.235
     - +0.232
   * - hold, fast (ns)
     - -0.134
     - +0.054
   * - endpoints under the hold target
     - 42
     - 0
   * - pins over their transition limit, over the ECO's target
     - 0, 0
     - 0, 0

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
     - +0.025
     - +0.232
   * - hold, fast (ns)
     - +0.083
     - +0.054
   * - setup, slow, shift (ns)
     - +13.675
     - +5.753 (on the partitions' views)
   * - worst transition against its limit, slow (ns)
     - 0.779 against 0.87
     - 0.762 against 0.87 (a diode on a partition input)
   * - static IR drop
     - 0.120% (VDD), 0.100% (VSS)
     - 0.076% (VDD), 0.228% (VSS)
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
     - 389,682
     - 585,061

Both runs wrote their figures to ``runs/signoff.csv``. Against release 1.6 the
partition lost 0.144 ns of setup and the top 0.232 ns. The partition's worst path runs
from ``u_profile/add_forward`` into the profile bank's data input ``A_DIN[15]`` through
three hold delay cells that global route put there, as the ECO's first report had it.

The release bars then ran at both levels on the same layouts, each comparing its figures
with ``runs/signoff.csv``::

    signoff run signoff/pmr_tap.toml --release -j 5 --out build/signoff/release_pmr_tap
    signoff run signoff/pmr_top.toml --release -j 5 --out build/signoff/release_pmr_top

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pmr_tap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pmr_top: 31 passed; not applicable: frozen, rebuilt, faults

Clock transition
----------------

``make clock-transition`` times every pin of the clock network against the SDC's
clock-path limit of 0.43 ns, in both modes at the three corners: the partition alone,
with the SDC's ``sg13g2_buf_4`` on its clock port, and the top flat with its four
partition copies. It read the run's sign-off netlists and parasitics. Every pin is
within the limit:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock pins
     - Worst, slow (ns)
     - Worst, typical (ns)
     - Worst, fast (ns)
     - Pins over 0.43 ns
   * - ``pmr_tap``
     - 4,286
     - 0.250
     - 0.221
     - 0.202
     - 0
   * - ``pmr_top``, flat with the partitions
     - 23,795
     - 0.257
     - 0.221
     - 0.202
     - 0

Both modes read the same. The worst pin of the partition, at every corner, is the input
of a leaf buffer below the gated clock of ``u_sad``; the top's worst at slow is the input
of ``delaybuf_36_tree_own``, a delay buffer of its own tree, and at typical and fast the
same leaf buffer in ``u_tap0``.

The partition's clock entry, at slow::

    clock_entry pmr_tap func slow clk: clk -> clkbuf_port_clk3930/A 0.0561 ns -> clkbuf_half_clk3931/A 0.1818 ns -> clkbuf_0_clk/A 0.0963 ns -> 2 loads, worst 0.0539 ns
    clock_transition pmr_tap func slow: 4286 clock pins, worst 0.2501 ns at clkbuf_leaf_38_u_sad/clk_sad/A, limit 0.43 ns, 0 over (0 in the timer's own check): PASS

The check was also run on a partition built at commit ``3b92b6d``, whose port drives the
tree's root directly: the placement of this run, then the tree, routing and GDS at three
threads (``make tap-gds FLOW_CORES=3``), with no ECO, and the sign-off command's
extraction (``signoff run signoff/pmr_tap.toml --only electrical``). It failed at slow and
typical in both modes, on the root's input and an antenna diode on the same net::

    clock_entry pmr_tap func slow clk: clk -> clkbuf_0_clk/A 0.5862 ns -> 2 loads, worst 0.0758 ns
    clock_transition pmr_tap func slow: 4283 clock pins, worst 0.5862 ns at clkbuf_0_clk/A, limit 0.43 ns, 2 over (0 in the timer's own check): FAIL
    clock_transition pmr_tap func typ: 4283 clock pins, worst 0.4440 ns at clkbuf_0_clk/A, limit 0.43 ns, 2 over (0 in the timer's own check): FAIL
    clock_transition pmr_tap func fast: 4283 clock pins, worst 0.3554 ns at clkbuf_0_clk/A, limit 0.43 ns, 0 over (0 in the timer's own check): PASS

OpenSTA's own slew check listed none of those pins, and neither did the sign-off
command's electrical check on the same layout, which failed only on eight data pins that
the ECO, not run there, mends.

Own checks
----------

Scan shift through all 40 chains (69,073 bits), the four-state simulation, the sky130
netlist on the bench, the floorplan targets and the clock report, the spare check, the
version check (``PASS version 0x03, rtl/axi_regs.sv gives 0x03``) and the hand-off views
passed, and the integration notes were written and checked (``integration-check: PASS``).

Flat timing passed in both modes at both corners. In shift the scan enable meets its
setup by 1.920 ns (release 1.6: 1.040 ns)::

    flat_sta: pmr_top shift slow: scan_en setup 1.920 ns over 13647 endpoints
    flat_sta: pmr_top shift slow: scan_en hold 0.927 ns over 13647 endpoints
    flat_sta: pmr_top shift fast: scan_en hold 0.285 ns over 13647 endpoints

The strict antenna deck passed::

    build/antenna/pmr_tap.lyrdb: 10 items
      stands Ant.b_Metal3       ratio    207.6 limit 200.0 at (2248.25,171.04)
      ...
    build/antenna/pmr_top.lyrdb: 10 items
      stands Ant.b_Metal3       ratio    207.6 limit 200.0 at (2248.25,169.44)
      ...
    antenna-strict: PASS, no item over 1.10 times its limit

Both reports hold the same ten items: one gate of two fingers, counted on Metal3 to
TopMetal2, at 207.6 against 200, inside the allowance. It lies inside the profile bank's
outline (x from 1,881 to 2,567 um, y from 3.8 to 223.6 um in the partition), and the
top's report gives it at the same coordinates, in the partition's cell. It was not traced
to its pin; the bank has 19 inputs without a diode of their own. The top has no gate of
its own in the report, where release 1.6 had one at 205.8.

The layout pictures were made in the same clone from its final GDS (``make
tap-picture-final top-picture-final``).

Not run
-------

No second build from empty was made, so the layout's repeatability at this commit was
not checked. The clock transition check ran on this run's layouts at ``abfb0ac``, not in
a ``make signoff`` of its own.
