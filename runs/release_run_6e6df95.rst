Release run (release 1.5)
=========================

Release 1.5 is a new layout of both levels from release 1.4's RTL and constraints, with a
diode beside each gate that a partition input drives and beside each SRAM input driven by
logic (runs/antenna_strict.rst, Diodes at the ports' gates). Its run was ``make signoff``
in a clean clone beside the limits' lock, with an empty build folder, on 2026-12-26::

    make signoff JOBS=8

The first start, at commit ``3591e51`` at 18:58 UTC, placed each gate diode at its gate
and left it to the legalizer. The partition's synthesis, floorplan, placement and tree
ran to 19:04. Global route then stopped at 19:38::

    [INFO FLW-0936] antenna: 449 gate diodes added, 17 gates with a diode in reach
    [INFO FLW-0936] antenna: 113 gate diodes added, 353 gates with a diode in reach
    [WARNING GRT-0115] Global routing finished with congestion.
    [ERROR GRT-0232] Routing congestion too high.

The legalizer had moved diodes up to 121 um from their gates. The run was stopped, the
diodes were given fixed gaps beside their gates (commit ``105fe19``), and ``make signoff``
started again at 19:59 in the same clone and build folder. The partition's stages up to
its tree were kept, since none of their inputs changed, and every later stage of both
levels ran from the new commit. The run ended at 22:44 with ``signoff: failed:
checks``, on the strict antenna deck alone.

Partition
---------

Global route ran to 20:13. Its repairs put 258 SRAM inputs behind a delay cell, as in
release 1.4, and the gate diodes followed::

    [INFO FLW-0936] antenna: 377 gate diodes added, 43 of them beside a gate moved to make room, 17 gates with a diode in reach, 72 with no free site in reach
    [INFO FLW-0936] antenna: 42 gate diodes added, 5 of them beside a gate moved to make room, 392 gates with a diode in reach, 32 with no free site in reach

The 32 gates left without a diode are 20 inputs of the profile bank (its addresses and
enables) and 12 hold delay cells behind east ports (11 bits of ``cfg_coef_wdata`` and
``scan_in[1]``). The route ended with congestion warnings, and the antenna repair that
follows it went on and left no violation. Detailed routing ended at 20:30 with no
violation after one round of antenna repair. On sign-off's extraction the routed
partition read setup +0.139 ns at slow and hold +0.068 ns at fast, with three pins over
their transition limit. The ECO made 12 drivers a size stronger, added four hold
buffers and five gate diodes, and routed 381 nets with no violation:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO
   * - setup, slow (ns)
     - +0.139
     - +0.157
   * - hold, fast (ns)
     - +0.068
     - +0.081
   * - pins over their transition limit, over nine tenths of it
     - 3, 32
     - 0, 0

Top
---

The top ran from 20:40 to 22:02: placement by 20:45, the tree by 20:47, global route by
20:57 with no overflow (setup +0.351 ns at slow, hold -0.029 ns at fast on the flow's
estimates), detailed routing by 21:24, three rounds of antenna repair (136, 6 and 1
diodes) and the merged GDS by 21:50, and its ECO to 22:02. On sign-off's extraction the
routed top read setup +0.233 ns at slow and hold -0.094 ns at fast, 56 endpoints under
the ECO's hold target of 0.05 ns. The ECO added 61 hold buffers and left one endpoint
at +0.048 ns, under that target and inside sign-off's limit of zero.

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
     - +0.157
     - +0.235
   * - hold, fast (ns)
     - +0.081
     - +0.048
   * - setup, slow, shift (ns)
     - +14.275
     - +6.147 (on the partitions' views)
   * - worst transition against its limit, slow (ns)
     - 0.781 against 0.87
     - 0.780 against 0.87 (a partition input's diode)
   * - static IR drop
     - 0.123% (VDD), 0.100% (VSS)
     - 0.085% (VDD), 0.172% (VSS)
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
     - 390,058
     - 589,620

Both runs wrote their figures to ``runs/signoff.csv``. Against release 1.4 the
partition lost 0.053 ns of setup and the top 0.250 ns, the partition's cell area grew by
2,183 um2 with the diodes, and the top's hold at fast went from +0.052 to +0.048 ns.

The release bars then ran at both levels side by side on the same layouts, each
comparing its figures with ``runs/signoff.csv``::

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

Flat timing passed in both modes at both corners. In shift the scan enable now meets its
setup::

    flat_sta: pmr_top shift slow: scan_en setup 4.149 ns over 13647 endpoints
    flat_sta: pmr_top shift slow: scan_en hold 0.427 ns over 13647 endpoints

Release 1.4 missed it by 2.118 ns. Nothing in the flow of the scan enable changed, and
its path was not traced in this run. The cause found in release 1.4, that the
partitions' views carry no setup arc on ``scan_en`` so that the top's flow does not time
the enable into the partitions, still stands, so the margin is that of this placement.

The strict antenna deck failed on one gate::

    build/antenna/pmr_tap.lyrdb: 8 items
    build/antenna/pmr_top.lyrdb: 50 items
      FAIL   Ant.b_Metal4       ratio    309.5 limit 200.0 at (2770.06,1628.51)
      ...
    antenna-strict: FAIL, 8 items over 1.10 times their limit

The eight items are one gate of two fingers, counted on Metal4 to TopMetal2, in
``u_tap0`` at (2,750.06, 57.29) um of the partition: ``hold4296``, the hold delay cell
of ``cfg_coef_wdata[14]``, one of the 12 port gates that global route left without a
diode. Its port diode stands 87 um north of it. Release 1.4's two gates, behind
``trk_msg_step[18]`` and ``trk_msg_phase[4]``, now have diodes 5.7 and 4.4 um from their
inputs and are not among the items. The partition's eight items are one gate at 203.6, and
the top's other 42 items lie between the limit and 1.1 times it, up to 206.8.

The layout pictures were made in the same clone from its final GDS (``make
tap-picture-final top-picture-final``).

Not run
-------

No second build from empty was made, so the layout's repeatability at this commit was not
checked. The first start's partition stages up to the tree stand for those of a start
from empty, since their inputs did not change and they ran at the release's thread
count.
