Version bits on tie cell pairs
==============================

The version in bits 7 to 0 of ``ID`` was part of the constant ``BLOCK_ID`` in
``axi_regs``, which synthesis folded into the read multiplexer. No net of the layout
carried a version bit, so a new version needed new base layers. The bits now come from a
module of their own (``pmr_revision``), which the top's synthesis keeps apart and maps to
one tie cell a bit, named ``revision_bit<i>_high`` or ``revision_bit<i>_low``.
Placement (``flow/pmr_top/revision.tcl``, after the scan chains) adds the opposite cell
with its output open, fixes both side by side at the free sites nearest the bit's load,
and marks both cells and the bit's net dont-touch. ``make revision-check`` reads the
version from a layout database.

The runs below are from an empty top build at commit ``b953321`` with the release 1.1
partition, at 4 threads. The placement without this change is from the same steps at
``36c3ba0``.

::

    [INFO FLW-0948] revision: bit 0 high, pair at (3163.68, 536.76) um, 0.7 um from its load
    [INFO FLW-0948] revision: bit 1 low, pair at (3178.56, 529.20) um, 1.2 um from its load
    ...
    [INFO RSZ-0042] Inserted 62 tie sg13g2_tielo instances.
    [INFO RSZ-0042] Inserted 6 tie sg13g2_tiehi instances.

The tie fanout repair split every other tie net and left the eight version nets alone.
The check then read the same pairs on the placed, clock tree, global route, final and
ECO databases:

::

    bit 0 high: u_axi_regs/u_revision/revision_bit0_high at (3163.68, 536.76) um, drives u_axi_regs/_0846_/A2, 2.9 um away
    bit 0 low: u_axi_regs/u_revision/revision_bit0_low at (3165.60, 536.76) um, open
    ...
    PASS version 0x01, rtl/axi_regs.sv gives 0x01

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the pairs
     - With the pairs
   * - Top synthesis, cells without buffers and ties
     - 27,814
     - 27,806
   * - Top synthesis, tie cells
     - 8
     - 16
   * - Placed setup WNS, slow (ns)
     - +0.385
     - +0.296
   * - Placed worst read data input, ``s_axi_rdata[7:0]`` (ns)
     - +3.301
     - +3.478
   * - Placed hold WNS, fast, before the tree (ns)
     - -0.528 (636 endpoints)
     - -0.531 (646 endpoints)
   * - Placed own cells, area (um2)
     - 32,875, 502,070
     - 32,906, 502,496
   * - sky130 reference, cells without buffers and ties
     - 54,875
     - 54,994

The worst placed setup path lies in both runs in a pitch estimator accumulator
(``g_part[7]`` before, ``g_part[3]`` after), away from the read logic. The timer takes
each version net as a constant, so no path starts at a tie cell. With the pairs, the
stages after placement gave setup +0.260 ns and hold +0.031 ns after the tree, +0.190
and +0.025 ns at global route, and +0.847 and +0.036 ns after detailed routing, with no
router violation. The eight nets were routed on Metal1 to Metal3. On its own extraction
the ECO stage (``make top-eco``) found hold at -0.005 ns (fast), changed 7 cells, routed 14
nets again and ended at setup +0.809 ns and hold +0.051 ns with no router violation. The
check read ``0x01`` on its database as well.

The sky130 netlist changed by 119 cells, although the flat synthesis folds the version
as before. Its twelve bench runs stay identical to the IHP RTL's, cycle for cycle
(``make sky130-bench``).

What failed
-----------

The first placement left the eight added cells without supply. ``global_connect`` skips
a dont-touch cell (ODB-0383), and the marks were set before the flow's own call. The
check found it, with two lines for each cell:

::

    FAIL bit 0: u_axi_regs/u_revision/revision_bit0_low has no supply on VDD
    FAIL bit 0: u_axi_regs/u_revision/revision_bit0_low has no supply on VSS

``revision.tcl`` now connects the supplies before it sets the marks. The marks also stop
an edit of the pair, so a later metal change must clear them first, as the broken copies
of ``make revision-check-broken`` do. On the final database that target moved bit 0 to
its open cell and removed bit 1's open cell, and the check failed on each:

::

    FAIL version 0x00, rtl/axi_regs.sv gives 0x01
    FAIL bit 1: 0 high cells, not one

A copy of the RTL with the version inverted in bit 7 failed the bench runs ``registers``
and ``axi_reset`` (``read 0000: 504d5281, expected 504d5201``), and ``workload`` passed.

Checks on the final database
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make function``
     - pass, mutants 90% (27 of 30) and 90% (18 of 20), none drawn in ``pmr_revision``
   * - ``make four-state``, ``make sky130-bench``
     - pass
   * - sign-off ``placement``, ``equiv``, ``rtl``, ``structure``
     - pass
   * - sign-off ``gatesim``, ``routing``, ``power``
     - pass
   * - sign-off ``lvs``
     - the top itself compared clean (68,434 instances, 36,325 nets and 454 ports). The
       class ended in error because this build held no sign-off verdict of the
       partition.

Not run here: the full ``make signoff``, the partition's sign-off, the top's deck DRC,
antenna, timing and IR classes, ``make scan-sim``, ``make flat-sta`` and the strict
antenna deck.
