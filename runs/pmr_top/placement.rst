Top-level floorplan and placement
=================================

``pmr_top`` is placed on IHP SG13G2 with the four ``pmr_tap`` partitions as abstracts
from the partition flow. The top's own logic is synthesized with the partition as a black
box, its flops are swapped for scan flops and stitched into the chains of
``scan_in[39:32]``, and it is placed in a fence in the column east of the partitions. The
picture ``placed.png`` shows the partitions, the fence (green), the keep-out (red) and
the placement blockages. The stages are the make targets ``top-synth``,
``top-floorplan``, ``top-check``, ``top-place`` and ``top-picture`` of ``flow/top.mk``,
each pinned to four cores, and together take about four minutes.

.. image:: placed.png

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Own cells (synthesis)
     - Die (um)
     - Setup WNS before repair (ns)
     - Setup WNS placed (ns)
     - TNS placed (ns)
   * - First RTL, default adders, electrical repair only
     - 45,040
     - 3,749.76 x 2,343.60
     - -4.881
     - -4.881
     - not recorded
   * - Reduced RTL, default adders, electrical repair only
     - 24,357
     - 3,326.40 x 2,079.00
     - -6.137
     - -6.137
     - -927.4
   * - Booth multipliers and Kogge-Stone adders in synthesis
     - 26,789
     - 3,356.64 x 2,097.90
     - -3.639
     - -3.639
     - -501.5
   * - The same with setup repair after global placement
     - 26,789
     - 3,356.64 x 2,097.90
     - -3.639
     - -0.143
     - -2.7

Setup is taken at the slow corner in functional mode, with the scan enable held, 5%
derate, 0.26 ns uncertainty and ideal clocks.

The first placement missed the period by 4.9 ns in ``u_track_loop`` (446 endpoints) and
``u_pitch_est`` (317). The worst path ran from ``u_track_loop/trk_msg_step[21]`` to
``u_track_loop/next_remainder[58]`` through about 30 cells, and the top's own logic was
3.5 times its planned size. The RTL of both units was then reduced to 24,357 cells
(time-sharing the estimator's multiply-accumulates at half the column rate, and sharing
the loop's subtractors), which also shrank the fence and the die. Its first placement
read -6.137 ns: the worst path now ran from ``u_track_loop/use_next_b1`` through a
fanout tree into a 24-bit ripple adder to ``trk_msg_phase[95]``, since the top's own
synthesis script mapped adders as ripple chains and ran no setup repair.

::

    u_track_loop/trk_msg_phase[95]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.710   13.848   -6.137 (VIOLATED)

Synthesis now maps multipliers to Booth form and adders to Kogge-Stone trees, as the
partition's flow does (-3.639 ns, 2,400 more cells), and the placement script runs a setup
repair at the slow corner before legalization. That brought the placed top to -0.143 ns,
inside the 0.43 ns (5% of the period) that placement is to reach. The 54 endpoints left
are the top bits of the estimator's 38-bit sums and the loop's wrapped phase:

::

    u_pitch_est/g_part[3].u_accumulator/back[37]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.059    8.202   -0.143 (VIOLATED)
    u_track_loop/phase_b1[22]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.069    8.182   -0.113 (VIOLATED)

Floorplan
---------

The die is derived from the partition's size and from the top's cell area. The top's own
cells, after the mapper's buffers are removed and the flops are swapped for scan flops,
cover 441,023 um2, so the fence needs 760,384 um2 at 58%. That is more than a column of
H/5 below the keep-out holds, so the column is widened and the die grows with it at a
ratio of 1.6.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,356.64 by 2,097.90 um
   * - Partitions, stacked from y = 64.26 um
     - 2,764.80 by 462.00 um, 40 um channels, west edge at x = 20 um
   * - Column east of the partitions
     - 531.84 um wide
   * - Keep-out, north-east corner
     - 419.58 um square
   * - Fence
     - x 2,844.96 to 3,311.04 um, y 22.68 to 1,655.64 um

``top-check`` passes all 20 checks on this floorplan, the fence at 57.9% of its 761,090
um2 of free rows among them. It fails, as it must, on a floorplan built with 30 um
channels (``channel_width``) and on a copy with the pins ``pix_in_data[0]`` and
``pix_in_data[24]`` swapped (``input_order``).

Placement
---------

After placement and repair the top has 30,446 cells of its own with 474,117 um2. The
check holds the floorplan, not the placed database: port, fanout and repair buffers come
on top of the fenced cells, as they do in the partition. Every port but the AXI clock has
its buffer, the pixel inputs' in the west strip.

Hold at the fast corner reads -1.878 ns on 659 endpoints. Every one of these paths starts
at a partition output. The partition's views come from its placed database before the
clock tree, where its clock pin carries 2.3 pF and a clock path of 1.0 to 4.1 ns, so hold
across the partition boundary cannot be judged until the views come from a partition
with its tree.

Not done
--------

The top's clock tree below the trunk buffers, hold repair, routing, the trunk's
assignment to upper layers and power analysis were not run.
