Top-level floorplan and placement
=================================

``pmr_top`` is placed on IHP SG13G2 with the four ``pmr_tap`` partitions as abstracts
from the partition flow, whose placed partition measures 2,971.2 by 462.0 um. The top's
own logic is synthesized with the partition as a black box, its flops are swapped for
scan flops and stitched into the chains of ``scan_in[39:32]``, and it is placed in a
fence in the column east of the partitions. The picture ``placed.png`` shows the
partitions, the fence (green), the keep-out (red) and the placement blockages.

The stages are make targets of ``flow/top.mk``, each pinned to four cores.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``top-synth``
     - ``build/top_synth/pmr_top.v``, hierarchical, partition as a black box
     - 49 s
   * - ``top-floorplan``
     - ``build/top_floorplan/floorplan.odb``
     - 4 s
   * - ``top-check``
     - floorplan targets, 20 checks
     - 10 s
   * - ``top-place``
     - ``build/top_place/placed.odb`` and the placed timing reports
     - 83 s
   * - ``top-picture``
     - ``build/top_place/placed.png``
     - 3 s
   * - ``sky130-synth``
     - ``build/sky130/pmr_top.v``
     - 116 s

Floorplan
---------

The die is derived from the partition's size and from the top's cell area. The top's
own cells, after the mapper's buffers are removed and the flops are swapped for scan
flops, cover 612,821 um2, so the fence needs 1,056,588 um2 at 58%. That is more than a
column of H/5 below the keep-out holds, so the column is widened and the die grows with
it at a ratio of 1.6.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,749.76 by 2,343.60 um
   * - Partitions, stacked from y = 189.0 um
     - 2,971.20 by 462.00 um, 40 um channels, west edge at x = 20 um
   * - Column east of the partitions
     - 718.56 um wide
   * - Keep-out, north-east corner
     - 468.72 um square
   * - Fence
     - x 3,051.36 to 3,629.28 um, y 22.68 to 1,852.20 um

``top-check`` passes all 20 checks on this floorplan. It fails, as it must, on a
floorplan built with 30 um channels (``channel_width``) and on a copy with the pins
``pix_in_data[0]`` and ``pix_in_data[24]`` swapped (``input_order``).

Placement
---------

After placement the top has 50,360 cells of its own with 657,223 um2, of which 3,865
are scan flops. Repair added buffers inside the fence, which brings it to 62.0% of its
free rows. The check's band of 55% to 61% is therefore met by the floorplan but not by
the placement. Every port but the AXI clock has its buffer, the pixel inputs' in the west strip,
and the electrical report has no slew, capacitance or fanout violation.

Placed timing
-------------

Timing is taken at the slow corner in functional mode, with the scan enable held and
ideal clocks, after electrical repair but before any timing repair.

.. list-table::
   :header-rows: 1

   * - Endpoints in
     - Failing setup
     - Worst slack (ns)
   * - ``u_track_loop``
     - 446
     - -4.881
   * - ``u_pitch_est``
     - 317
     - -4.721
   * - partition inputs (``pix_in_sol``, ``pix_in_eol``)
     - 8
     - -0.060

The worst path runs from ``u_track_loop/trk_msg_step[21]`` to
``u_track_loop/next_remainder[58]`` through about 30 cells and arrives at 12.95 ns
against 8.07 ns required. In ``u_pitch_est`` the worst endpoint is ``work_a[33]`` at
12.80 ns. Both are logic depth in one cycle, far beyond the 5% of the period that
placement is to meet, and are to be cut in the RTL. The pixel inputs lose 60 ps between
the 3.5 ns input budget and the partition's setup time at its pins.

Hold at the fast corner reads -1.934 ns on 651 endpoints. Every one of these paths
starts at a partition output and ends in ``u_track_loop`` (402), ``u_out_merge``
(144), ``u_cfg_bus`` (39), ``u_pitch_est`` (34) or at a partition's scan output port
(32). The partition's views come from its database before the clock tree, where its
clock pin carries 2.3 pF and a clock tree path of 1.0 to 4.1 ns. Hold across the
partition boundary cannot be judged until the views come from a partition with its
tree.

Not done
--------

The top's clock tree below the trunk buffers, timing repair, routing, the trunk's
assignment to upper layers and power analysis were not run.
