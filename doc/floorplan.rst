Partition floorplan
===================

The ``pmr_tap`` partition is a strip 2,769.6 um wide and 462 um high. Its five SRAM
banks sit on the north and south edges in the order in which the data meets them, so
that the pixel stream runs from the west edge to the east edge through rows that are never
blocked on both sides at once. The pixel inputs enter on the west edge. Every pin that
faces the block's own logic is in the lower 170 um of the east edge.

The figures below come from ``make tap-place`` on the RTL with ``TAPS`` at 4 (recorded in
the run records of the partition), and they change with the cell area. The flow sizes the
width afresh from every synthesis.

Outline
-------

The height is set by the block. Four partitions and three channels of 40.32 um take
1,968.96 um of the die's 2,097.90 um, which leaves 128.9 um for the north and south
margins. A channel is 96 routing tracks of 0.42 um, so that each partition stands on the
top's track grid and a track crosses every partition pin on Metal3 and Metal5. The rows are
3.78 um high. The core keeps one row free along the south edge and 2.4 um along the west
and east edges, so that no supply shape reaches the die edge and becomes a pin there.
That leaves 120 rows, from 3.78 um to 457.38 um.

The width follows from the synthesized cell area at 52% of the free rows:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells after synthesis, buffers and ties apart
     - 16,945 cells, 252,626 um2
   * - The same with scan flops
     - 288,907 um2
   * - Free rows needed at 52%
     - 555,590 um2
   * - Macros and their 40 um halos, clipped at the core
     - 696,564 um2
   * - Core width, at a core height of 453.6 um
     - 2,760.5 um
   * - Die, with the margins, rounded up to a 4.8 um step
     - 2,769.6 by 462.0 um, a start at 51.82%

The partition's die-area goal is this outline, at most 1,279,600 um2. Release 1.4's
partition is 1,279,555 um2 (runs/release_run_88358c2.rst).

The estimate before synthesis was 2,750 um, for 300,000 um2 of cells. At ``TAPS`` 6 the
cells came to 337,373 um2 with scan flops and the strip to 2,971 um.

Bands
-----

.. list-table::
   :header-rows: 1

   * - x (um)
     - North edge
     - Rows
     - South edge
   * - 2.4 to 826.9
     - coefficient bank of lane 0, R0, pins south
     - input window and coefficient capture registers, 133.9 um of rows between the
       halos
     - coefficient bank of lane 1, MX, pins north
   * - 826.9 to 866.4
     -
     - passage, full height, 39.5 um wide
     -
   * - 866.4 to 1,756.4
     - line banks 0 and 1, R0, pins south, 4.8 um apart
     - multipliers, adder trees and line bank logic, 190.6 um of rows under the banks
     -
   * - 1,756.4 to 1,836.8
     -
     - passage, full height, 80.4 um wide
     -
   * - 1,836.8 to 2,602.3
     -
     - SAD, profile logic and line control, 193.8 um of rows over the bank
     - profile bank, MX, pins north
   * - 2,602.3 to 2,762.4
     -
     - boundary registers, full height, 160.1 um wide
     -

At ``TAPS`` 4 the multipliers and adder trees no longer need a full-height band of their
own, and they sit in the rows under the line banks, next to the coefficient capture
registers.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Lower-left corner (um)
   * - ``u_resample/g_lane[0].u_lane/u_bank``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 2.40, 336.42
   * - ``u_resample/g_lane[1].u_lane/u_bank``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 2.40, 3.78
   * - ``u_line/u_bank_even``
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 402.61 x 219.77
     - 906.35, 234.36
   * - ``u_line/u_bank_odd``
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 402.61 x 219.77
     - 1,313.76, 234.36
   * - ``u_profile/u_bank``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 1,876.80, 3.78

Every SRAM has its pins on the bottom edge in R0. The banks on the north edge stay in R0
and the banks on the south edge are mirrored (MX), so that all pins face the rows between
them. The halo is 40 um on every side, and no row is left under a macro or its halo.

The line banks and the profile bank overlap by 22 um in height, so they must not overlap
in x. Their halos are kept 80 um apart, which leaves a passage of full-height rows between
the SAD logic under the line banks and the profile logic over the profile bank. Every net
from the east pins to the coefficient banks passes there, since the router sees no
horizontal capacity over the banks. With the halos 40 um apart, global routing overflowed
by about 1,700 edges around the banks' corners, and at 80 um by 238, all at the east pins.

The profile bank stops 200 um short of the east edge. All 391 east pins lie beside it,
and their nets turn north past its 220 um. With 120 um, global routing of the placed
partition overflowed by 4,670 edges in this column and over the bank; 240 um and then
200 um, with the passage widened, left overflow only in front of the pins. A placement
blockage keeps cells 15 um clear of the east pins, so that each pin's wire leaves the
edge before it meets a cell pin.

The flow finds each bank by its macro name and instance path. It places the coefficient
banks from the west edge and the line and profile banks from the east edge, so that a
change of width moves only the multiplier band.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
     - y (um)
   * - ``pix_in_eol``, ``pix_in_sol``, ``pix_in_valid``, ``pix_in_data[23:0]``
     - west
     - Metal3, every second track
     - 219.66 to 241.50
   * - ``prof_rd_*``
     - east
     - Metal3 and Metal5, alternating
     - 4.20 to 22.26
   * - ``pix_out_*``
     - east
     - Metal3 and Metal5, alternating
     - 22.68 to 37.38
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - east
     - Metal3 and Metal5, alternating
     - 37.80 to 45.36
   * - ``clk``
     - east
     - Metal5, two free tracks on both layers to each side
     - 46.62
   * - ``trk_rpt_*``
     - east
     - Metal3 and Metal5, alternating
     - 47.88 to 93.24
   * - ``trk_msg_*``
     - east
     - Metal3 and Metal5, alternating
     - 93.66 to 123.48
   * - ``cfg_*``
     - east
     - Metal3 and Metal5, alternating
     - 123.90 to 169.68

The east pins stand one to each 0.42 um track, alternating between Metal3 and Metal5, so
that each layer has a pin on every second track and the router can step down to the
vertical layers between them. The first plan put two pins on each track over 90 um, and
the detailed router stopped with 637 markers and 296 shorts in front of them (the
partition's first sign-off record). The band now takes 166 um.

The clock pin stands about 1,360 um of wire from the root of the partition's clock tree,
which lies near the middle of the registers. The port therefore drives an
``sg13g2_buf_16`` beside its pin, just inside the band kept clear along the east pins,
and that buffer drives a second one halfway to the root, north of the profile bank's
halo. The driving cell of the constraints, ``sg13g2_buf_4``, then sees a short net. In
release 1.7's run the inputs of the two buffers and of the root read 0.056, 0.182 and
0.096 ns at slow, against the clock transition limit of 0.43 ns (``make
clock-transition``; runs/release_run.rst, Clock transition).

The band is set by the keep-out in the block's north-east corner, which is 419.58 um
square (a fifth of the die's 2,097.90 um) and ends 1,678.32 um above the die's south
edge, 112.3 um east of the partitions' east edges. The stack starts 64.26 um above the
die's south edge, so partition 0 lies from 1,570.26 um to 2,032.26 um, and its highest
pin stands at 1,739.94 um, 61.6 um above the keep-out's south edge but 112.3 um west of
it. Partition 0's wires run south in that strip, which the top keeps free of cells, to
the fenced logic below the keep-out. Partitions 1 to 3 have every pin below the keep-out.

The block's column east of the partitions must be at least a fifth of the die's height
wide to clear the keep-out, and wide enough for the top's fenced logic. The block
floorplan in the Tomar-PMR specification derives the die from both.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - Metal1
     - cell rails
     - 0.44
     - 3.78
   * - TopMetal1
     - vertical straps, the partition's VDD and VSS pins
     - 2.2
     - 75.6
   * - Metal5
     - horizontal straps over each SRAM, VDD 10 um from VSS
     - 2.0
     - 20.0

The rails join the TopMetal1 straps through stacked vias. The SRAM supplies (``VDD!``,
``VDDARRAY!`` and ``VSS!``) run upright on Metal4, and the Metal5 straps cross them at a
pitch that reaches every pin group, the 39 um of ``VDD!`` at the pin edge included. The
block joins the TopMetal1 pins from TopMetal2.

Port budgets
------------

Each budget counts from the mean clock arrival at the partition's registers. Every port
but the pixel inputs is registered on both sides of the boundary, in the partition and in
the block, so the period is split evenly between the two sides.

.. list-table::
   :header-rows: 1

   * - Ports
     - Functional mode (ns)
     - Shift mode (ns)
     - Derivation
   * - ``pix_in_*``
     - input 4.0
     - input 20.0
     - 3.5 at the block's west pins, and 0.5 for the block's input buffer strip and its
       20 to 60 um of wire. That leaves 4.4 ns to the input register.
   * - ``cfg_*``, ``trk_msg_*``, ``prof_rd_req``, ``prof_rd_addr``, ``test_mode``,
       ``scan_en``, ``scan_in``
     - input 4.35
     - input 20.0
     - half of 8.695 ns, and half of the 40 ns shift period
   * - ``pix_out_*``, ``cfg_coef_rvalid``, ``cfg_coef_rdata``, ``cfg_idle``,
       ``trk_rpt_*``, ``prof_rd_valid``, ``prof_rd_ok``, ``prof_rd_data``, ``scan_out``
     - output 4.35
     - output 20.0
     - likewise
   * - ``rst_n``
     - input 0, bounded to 4.35 to the synchronizer, no hold check
     - input 20.0
     - The block's synchronized reset is synchronized again here. In shift mode
       ``test_mode`` takes it straight to the registers.

The minimum delays are zero. Every input is driven by ``sg13g2_buf_4`` and every output
carries 10 fF. Both modes are read from ``constraints/pmr_tap.sdc`` with ``SIGNOFF_MODE``
set to ``func`` or ``shift``.

Scan
----

Every flip-flop except the two stages of the reset synchronizer (``u_reset``) is swapped
for its scan twin before the power grid exists, with ``SCE`` on ``scan_en``. After global
placement the 2,489 scan flops are cut into 16 lanes of equal count by height. Chain k
runs from ``scan_in[k]`` west along lane 2k and back east along lane 2k+1 to
``scan_out[k]``, so that both ends are near the test pins. All chains are clocked by
``clk`` and hold 311 or 312 flops. The port buffers are placed before the chains exist, so
each chain ends on a buffer of its own, placed at its ``scan_out`` pin.

Utilization
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (um2)
     - Free rows (um2)
     - Utilization
   * - Synthesis with scan, buffers apart
     - 288,617
     - 555,033 needed
     - 52.0%
   * - Detailed placement, with port and repair buffers (release 1.2's run)
     - 327,695
     - 546,205
     - 60.0%

The free rows come out 1.6% below the need, since a row that a halo covers in part is cut
out along with it, and the blockage at the east pins takes 1,300 um2. Port buffers and the
fanout repair, mostly on nets past Liberty's fanout limit of 8, bring the placed cells
eight points above the starting 52%, the top of the window that the check allows.

Spare cells
-----------

The partition carries 24 spare-cell groups, 4,616 um2 in all (the Tomar-PMR
specification, section Spare cells). They are placed after global placement and the scan
chains, each in a free footprint of three rows by 17.28 um, between the macros and in the
logic bands. They keep out of the macros' 40 um halos, and 40 um clear of the keep-clear
band at the east pins, since global route puts the east ports' diodes in fixed sites in
the eight site columns beside the band, up to 40 um above it. Their flip-flops join
``clk`` before the tree, and so the band branch of their place. On the placed partition
every point of the free rows lies within 164 um of a group, and the farthest cell 169.6 um
from one, against the specification's 200 um.

The utilization above counts the function's cells, and the spares are counted apart: on
the placed partition they add 0.8 of a point (60.8% with them).

Checks
------

``make tap-check`` holds the placed partition to this floorplan. It fails when the
utilization of the free rows lies outside 50% to 60%, when a macro leaves the die, its
edge or its orientation, or has its pins facing away from the rows, when a pixel input is
not on the west edge or another pin is not in the lower 180 um of the east edge, when a
signal pin or ``MAX_ROUTING_LAYER`` lies above Metal5, and when a flop outside the
synchronizer is not a scan flop or the chains are broken, unbalanced, or clocked by
anything but ``clk``. Its utilization is that of the function's cells, and it leaves the
spare flip-flops out of the chains' count; ``make spare-check`` judges the spares. ``make tap-check-turned`` turns the south coefficient bank to R0 in
a copy of the placed database and must fail on it.

The flow itself stops after global and after detailed placement when, in either mode,
``check_setup`` finds an unconstrained endpoint, a name in the SDC matches nothing, a macro
is outside the die, off the manufacturing grid, unfixed or overlapping another, or a
supply pin is not on its net. After detailed placement it also runs ``check_placement``
and ``check_power_grid`` on both supplies.
