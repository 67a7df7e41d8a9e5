pmr_tap placement
=================

``make ci-flow`` followed by ``make tap-place tap-check tap-report tap-abstract``, from an
empty build folder, on the RTL as it stood, with 6 threads. Synthesis to global placement
with its checks took 71 s. Detailed placement with timing repair, its checks, the reports
and the early views took 179 s more, synthesis included, since the RTL had changed in
between. The picture is ``placement.png``, drawn by ``make tap-report`` from the placed
database.

.. image:: placement.png

Macros are drawn in beige and the east and west pins in red. Cells are coloured by unit:
``u_resample`` blue, ``u_line`` green, ``u_sad`` purple, ``u_profile`` brown, ``u_ctrl``
pink, ``u_output`` cyan, and the partition's own boundary registers grey.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Global route overflow
     - Utilization of free rows
   * - East column 120 um
     - detailed placement
     - -0.009
     - -0.009
     - not repaired
     - 4,670
     - 57.2%
   * - East column 240 um, pins kept clear
     - detailed placement
     - +0.033
     - 0.000
     - not repaired
     - 306
     - 57.6%

WNS and TNS are setup slack at the slow corner (slow_1p08V_125C) in functional mode, with
scan flops, clock gates, 5% derate and 0.26 ns uncertainty, on ideal clocks and estimated
wire parasitics. The overflow comes from a global route of the placed database outside
the flow.

The first placement put the profile bank 120 um from the east edge. All 391 east pins
lie beside that bank, and global routing overflowed in the narrow column and over the
bank, where Metal2 to Metal4 are blocked:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           76096         44528           58.52%             0 /  5 / 516
    Metal3          133238         84714           63.58%             6 /  0 / 625
    Metal4          183666         29222           15.91%             0 / 12 / 1920
    Metal5          233390         73741           31.60%             8 /  0 / 1609
    Total           626390        232205           37.07%            14 / 17 / 4670

Nearly all of it lay east of x = 2,600 um and below y = 300 um. The column was widened to
240 um, which moves the line banks and the profile bank 120 um west and narrows the
multiplier band to about 250 um, and a blockage keeps cells 15 um from the east pins. The
overflow fell to 306, all within 50 um of the pins, where the router's Metal3 adjustment
of 0.5 leaves 22 tracks per 7.2 um cell against 34 pins. That is left to the routing
stage, as a region adjustment over the pin band.

Synthesis
---------

::

    kind            cells     area_um2
    macro               5       513974
    flop             2723       133397
    clock_gate         10          308
    logic           17895       164056
    buffer           1128        13294
    tie                16          116
    cells           20628       297761

The scan swap takes the flops from 133,397 to 173,009 um2, and the cells without buffers
to 337,373 um2, and the floorplan to 2,971.2 by 462.0 um. Two flops, the reset
synchronizer's, stay plain.

Utilization
-----------

::

    utilization: 347073 um2 of cells in 640866 um2 of free rows, 54.2% (global placement)
    utilization: 369321 um2 of cells in 640866 um2 of free rows, 57.6% (detailed placement)

Timing
------

Before its own repair, the detailed placement read ``wns max -4.57`` and
``tns max -345.43``, mostly on long unbuffered wires. The setup repair after detailed
placement brought it to:

::

    tns max 0.000
    wns max 0.000
    worst slack max 0.033
    u_sad/sum_term1[6]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)            7.919    7.886    0.033 (MET)
    u_sad/sum_term1[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)            7.915    7.878    0.037 (MET)
    u_sad/sum_term1[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)            7.911    7.858    0.053 (MET)
    u_ctrl/_1997_/D (sg13g2_sdfrbpq_1)                           8.069    7.998    0.071 (MET)
    u_ctrl/trk_rpt_sad_plus[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.997    7.922    0.074 (MET)

The worst paths are 22 to 32 gates deep. They meet timing here only because the clocks
are ideal and the wires estimated, so they are for the RTL to shorten:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Gates
     - Slack (ns)
     - Cause
   * - ``u_line/entry_count[1]``
     - ``u_sad/sum_term1[6]``
     - 29: 9 in ``tap_line``, 20 in ``tap_sad``
     - +0.033
     - The previous-line window select in ``tap_line``, the difference, the absolute
       value and the term sum in ``tap_sad``, all in one cycle. The entry count fans out
       through four buffers before the select, and the select's output gates drive
       0.04 pF with 0.65 to 0.87 ns of slew.
   * - ``u_resample/u_input/valid_in``
     - ``u_ctrl/_1997_``
     - 22: 9 in ``tap_input``, 12 in ``tap_ctrl``, a buffer between
     - +0.071
     - The line start strobe leaves ``tap_input``, at the pixel pins on the west edge, and
       is used in the same cycle by ``tap_ctrl``, at the line message pins on the east
       edge. The path crosses the partition through two wire repeaters, and the placement
       cannot shorten it, since both ends are held by their pins.
   * - ``u_sad/sum_first``
     - ``u_ctrl/trk_rpt_sad_plus[1]``
     - 32: 29 in ``tap_sad``, 3 in ``tap_ctrl``
     - +0.074
     - ``sad_minus``, ``sad_zero`` and ``sad_plus`` leave ``tap_sad`` straight from the
       24-bit add and saturation, and ``tap_ctrl`` registers them in the same cycle.
       ``sum_first`` selects all 72 bits through a tree of buffers.

Registering the window values inside ``tap_line``, the three sums inside ``tap_sad``, and
the line start strobe before it leaves ``tap_input`` (or taking it a cycle later in
``tap_ctrl``) removes all three.

Not checked
-----------

Hold is not repaired before the clock tree, and nothing here is routed. The flow's clock
step (``flow/pmr_tap/clock.tcl``) ran once, on the first placement: setup fell to
-0.31 ns, most of it on the scan enable, which the flow's SDC has since left out of
setup, and hold repair added 571 buffers. It has not been run on this placement.

The views that ``make tap-abstract`` writes (``pmr_tap.lef``, ``pmr_tap_slow.lib`` and
``pmr_tap_fast.lib``) rest on ideal clocks and estimated wires, and are estimates for the
block's floorplan only.

``signoff run signoff/pmr_tap.toml --early`` on the placed database passes lock,
exceptions and constrained in both modes. Its sdc check fails on every port with "no
[[timing.port]] gives input_ns", since the configuration does not yet carry the
partition's own budgets. With entries for the budgets of the floorplan's port table
added in a copy of the configuration, all four checks pass.
