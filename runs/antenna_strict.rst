Strict antenna deck
===================

Sign-off reads antennas from the router's own check, and the kit's antenna deck counts a
gate as protected when a diode joins its net on any metal. A partition's abstract
carries no antenna values, so a top-level net into a partition input can break the rule
in the GDS while both checks pass. ``make antenna-strict`` (flow/antenna.mk) runs a copy
of the kit's deck in which every gate counts as unprotected and a net's ratio counts as
zero only where a diode of over 0.16 um2 joins it, on each level's GDS alone.
scripts/antenna_report.py reads the reports: an item of a metal or via rule is held to
that rule's limit times 1.1, and an item of any other rule fails outright. Items between
the limit and 1.1 times it are listed and stand; the kit's own deck passes them. The
script was seen to fail on the partition's report with the allowance set to 1.0.

Layouts of ``00b1425``
----------------------

The partition took 23 minutes on one core, the top 24.

::

    build/pmr_tap.lyrdb: 6 items
      stands Ant.b_Metal5       ratio    203.1 limit 200.0 at (2692.94,174.685)
      ...
    antenna-strict: PASS, no item over 1.10 times its limit

    pmr_top: 232 items over 1.10 times their limit
      FAIL   Ant.b_TopMetal2    ratio   1076.1 limit 200.0 at (2708.62,219.83)
      FAIL   Ant.b_TopMetal2    ratio    639.9 limit 200.0 at (2761.42,148.225)
      stands Ant.b_TopMetal2    ratio    214.3 limit 200.0 at (2752.78,712.67)
    antenna-strict: FAIL, 232 items over 1.10 times their limit

The partition's six items are two gates of one net at 203.1, which stand. The top's items
lie at x from 2,708 to 2,880 um, inside the partitions near their east pins and in the
column beside them, with cumulative ratios up to 1,076. Three of them were traced to
their gates: the partitions' hold buffers (``sg13g2_dlygate4sd3_1``) behind the inputs
``cfg_coef_lane`` and ``cfg_coef_wdata[2]`` of ``u_tap3`` and ``cfg_coef_addr[6]`` of
``u_tap1``. Each of those nets is the configuration bus's broadcast to all four
partitions, and each carries four of the top's diodes (``partition_diode_*``, one at every
partition). Why the deck does not count them was not settled: either its diode region
does not take in the diode cells of the top, or the protection is not carried across the
partition's boundary. The other items were not traced.

The closing run's figures are in runs/closing_run.rst.

Cause
-----

The net into ``u_tap3``'s ``cfg_coef_lane`` (``net3654`` in the top's database of
``00b1425``) was traced wire by wire. It joins all four partitions' pins, which are
Metal3 shapes on their east edges, four top diodes on the fence (the nearest about 62 um
from its pin), and the driver ``wire3655`` (``sg13g2_buf_8``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - Routed length (um)
     - 302.8
     - 200.5
     - 1,250.8
     - 266.1

The pins are joined by a Metal4 trunk that runs north past all four partitions. The
diode nearest ``u_tap3`` rises on its own stack to Metal4 and reaches the pin's net only
on Metal5, and so does the driver. The deck connects the layers one at a time from
Metal1 upward, so at Metal2 to Metal4 the gates behind the four pins are joined to the
whole trunk with no diffusion at all, and those layers' ratios stay in the cumulative
sum that ``Ant.b_TopMetal2`` reports. The gate area and the ratio of each gate were not
measured, and the other nets were not traced. Their positions fit the same cause.

Fix
---

The partition flow places a diode beside every input port before global route
(``342b3df``, ``flow/pmr_tap/global_route_run.tcl``), 196 in all, legalized within
84 um of their pins. Joined to the pin's net inside the partition, the diode is part of
the gate's net at every layer that reaches the pin, whatever the top routes.

The partition's GDS of the release run (``d4f52b6``) passes with no item at all, where
the partition of ``00b1425`` had six items at 203.1 (4 minutes on one core)::

    pmr_tap.lyrdb: 0 items
    antenna-strict: PASS, no item over 1.10 times its limit

No top built on this partition has been routed, so the top's check has not run again.

Top built from ``72e7579``
--------------------------

The first top routed on the partition with port diodes, checked in ``make signoff`` on
a build from ``72e7579`` (the release run's build inputs) ahead of the release run.
The partition passes again; the top has 62 items, from 232::

    build/antenna/pmr_tap.lyrdb: 0 items
    build/antenna/pmr_top.lyrdb: 62 items
      FAIL   Ant.b_Metal4       ratio    424.8 limit 200.0 at (2765.74,1715.665)
      FAIL   Ant.b_Metal4       ratio    352.9 limit 200.0 at (2737.9,1725.19)
      FAIL   Ant.b_Metal4       ratio    318.5 limit 200.0 at (2765.74,1672.27)
      FAIL   Ant.b_Metal4       ratio    255.3 limit 200.0 at (2856.54,1639.21)
      stands Ant.b_Metal3       ratio    212.7 limit 200.0 at (2765.74,1681.43)
      stands Ant.b_Metal3       ratio    201.4 limit 200.0 at (2765.74,1179.11)
      stands Ant.b_Metal4       ratio    200.4 limit 200.0 at (2925.07,182.03)
    antenna-strict: FAIL, 32 items over 1.10 times their limit

The items are seven gates, each drawn as two fingers and reported on every layer from
the first over the limit up to TopMetal2 with its cumulative ratio. Four gates fail. The
gates were found by their positions in the two databases:

.. list-table::
   :header-rows: 1

   * - Gate at (um)
     - Cell
     - Net
     - Worst ratio
   * - 2765.74, 1715.67
     - ``u_tap0`` ``hold4333`` (``sg13g2_dlygate4sd3_1``)
     - ``cfg_coef_wdata[50]``
     - 424.8
   * - 2737.90, 1725.19
     - ``u_tap0`` ``hold4260``
     - ``cfg_coef_wdata[46]``
     - 352.9
   * - 2765.74, 1672.27
     - ``u_tap0`` ``hold4218``
     - ``cfg_coef_wdata[32]``
     - 318.5
   * - 2856.54, 1639.21
     - ``place14177`` (``sg13g2_buf_1``, the top's)
     - ``trk_rpt_sad_plus[8]``
     - 255.3

The three partition gates are hold buffers right behind configuration inputs of the
northern partition. Their nets carry the partition's port diode, but the diodes stand
59 to 73 um from the pins (``port_diode_56`` at 2,739.0, 209.6 um in the partition
against its pin at 2,764.0, 149.8), and the ratios first exceed the limit on Metal4, so
the top's wires reach the gate on Metal4 and below before the diode joins. The top's
buffer is the load of a partition output at the fence's north edge, beside the
keep-out. Not traced further: the wire lengths per layer of these nets, and the gates
that stand. A diode placed at the pin in the partition, or a jumper in the top's nets
into ``u_tap0``, would address the partition gates; neither was tried.

Release run at ``68a60cf``
--------------------------

On that release run's top (runs/release_run_68a60cf.rst), which was routed apart from the build
above and repaired by the ECO of ``0492bc7``, the top's buffer no longer fails and the
three hold buffers of ``u_tap0`` remain (lines taken from the report)::

    build/antenna/pmr_tap.lyrdb: 0 items
    build/antenna/pmr_top.lyrdb: 36 items
      FAIL   Ant.b_Metal4       ratio    424.9 limit 200.0 at (2765.74,1717.63)
      FAIL   Ant.b_Metal4       ratio    356.8 limit 200.0 at (2737.9,1723.225)
      FAIL   Ant.b_Metal4       ratio    319.2 limit 200.0 at (2765.74,1670.305)
      stands Ant.b_Metal3       ratio    212.7 limit 200.0 at (2765.74,1683.395)
    antenna-strict: FAIL, 24 items over 1.10 times their limit

Release run at ``9d55478``
--------------------------

The release run of release 1.0 (runs/release_run_9d55478.rst) routed the top again from the same inputs. Its
GDS has 64 items, 32 of them over 1.1 times their limit, at the three hold buffers of
``u_tap0`` above (424.8, 352.9 and 360.2) and at one gate of ``u_tap1`` at
(2765.74, 1232.0) with 221.2, near that partition's configuration pins. The partition's
GDS has no item.
Port diodes beside the pins
---------------------------

The east pins of the partition have a keep-clear band of 15 um (flow/pmr_tap/pins.tcl,
a hard placement blockage up to 172.1 um from the south edge), so that each pin's wire
leaves the edge before it meets a cell pin. A diode placed at its pin lies in the band,
and detailed placement moved it to the first free site west of the band, in logic at 64
to 83% of its rows: 60 to 120 um from the pins, read from the routed partition of the
release run at ``68a60cf``. So the partition's own route joined some diodes to the pin's
net only above the layer on which the top's wires reach the pin.

The partition flow (flow/pmr_tap/global_route_run.tcl) now lays out eight columns of
diode sites along the band's west edge, in every row of the band and in the rows up to
40 um above it, gives each of the 169 east input ports the free site nearest its pin,
in order of the pins from south to north, and fixes the diodes (FIRM) before detailed
placement legalizes the other cells around them. The farthest diode stands 32.6 um from
its pin (``FLW-0986``). The 27 west inputs keep the diode at the pin, legalized with the
rest. Eight columns were chosen on the partition's database after the tree, where the
farthest diode stood 103, 67, 52 and 33 um from its pin with four, five, six and eight
columns; legalization then moved the logic 0.2 um on average and one cell 63 um.

The partition was built from the tree's database of the release inputs (``4_cts.odb``),
at 4 threads:

- global route: no overflow; on the flow's estimates setup -0.001 ns after the first
  route and -0.065 ns at the end (against -0.001 and +0.002 ns without the change),
  hold +0.053 and +0.080 ns;
- detailed route: 7,171 violations after the first pass, none after the 32nd; one round
  of antenna repair (11 pins, 17 diodes), then none.

To judge the change on a top without routing one, ``scripts/swap_partition_gds.py``
puts another partition GDS into a routed top's GDS (the partition's pins and outline do
not change), and the strict deck ran on the result on one core, 11 to 13 minutes each:

- control: the release run's top of ``68a60cf`` with its own partition put back gave
  the same 36 items, 24 over 1.1 times their limit, as that run's check;
- the release run's top of ``9d55478`` with the new partition: 84 items, **none over 1.1
  times its limit** (``antenna-strict: PASS``). The largest ratio is 202.6. The items
  are the same four gates in each partition at 200.6 and 201.0 (at x 2,705 and 2,720 um),
  one gate at (525.7, 292.6) and the top's three items at 200.0, all between the limit
  and 1.1 times it.

A top built on the new partition follows.

Top built on the new partition
------------------------------

``make signoff`` then ran in the working build folder from the partition above
(``RECORD=`` so that runs/signoff.csv keeps the release run's figures; partition at 10
threads, top at 12), from 14:05 to about 15:40: the partition's ECO and views, and the
top from synthesis to the GDS with its ECO, sign-off and the own checks.
``make antenna-strict`` on both GDS::

    build/antenna/pmr_tap.lyrdb: 24 items
    build/antenna/pmr_top.lyrdb: 72 items
      stands Ant.b_TopMetal2    ratio    202.6 limit 200.0 at (525.74,291.65)
    antenna-strict: PASS, no item over 1.10 times its limit

No item is over 1.1 times its limit on either level; the largest ratio is 202.6. The
partition's 24 items are three gates, each drawn as two fingers, at 200.6, 201.0 and
202.6 on Metal4 to TopMetal2, which the partition of the release run did not have; they
stand. The top's 72 items are the gates at 200.6 and 201.0 in each of the four partitions
and the gate at 202.6 in one of them; the top's own three items at 200.0 of the release
run are gone. Sign-off and timing of
that build are in runs/eco.rst and the run table. This build did not start from an
empty folder: the partition up to its tree is the release inputs' (the same files), so
the next release run is what will show the change from empty.

Release run at ``6f8edb4`` (release 1.1)
----------------------------------------

``make signoff`` from an empty build folder at ``6f8edb4`` (runs/release_run_6f8edb4.rst)
rebuilt both levels with the diodes in fixed sites. ``make antenna-strict`` on both
GDS, after each level's ECO::

    build/antenna/pmr_tap.lyrdb: 24 items
    build/antenna/pmr_top.lyrdb: 80 items
    antenna-strict: PASS, no item over 1.10 times its limit

The partition's 24 items are those of the working build above: three gates of two
fingers each, at 200.6, 201.0 and 202.6, each on Metal4 to TopMetal2. The top's 80 items
are 20 fingers on the same four layers: the gates at 200.6 and 201.0 in each of the four
partitions, the gate at 202.6 in the southern partition only (525.74, 291.65), and one
gate of the top's own logic at 200.5 (2847.25, 1335.0). All lie between the limit and
1.1 times it; the largest ratio is 202.6.

Diodes at the ports' gates
--------------------------

Release 1.4's top GDS had two gates inside ``u_tap0`` over 1.1 times their limit, on the
nets of ``trk_msg_step[18]`` and ``trk_msg_phase[4]`` (246.3 and 265.4, counted from
Metal4 to TopMetal2). Both ports feed a hold delay cell, as 180 of the ports' 203 gates do,
most of them packed behind the east pins, and on the rebuilt partition their port diodes stand 60 and 68 um
south of those cells (``port_diode_114`` at y = 130.6 um for a gate at y = 198.6 um). A
diode that far joins the gate only through whatever metal the router chose, and the
top's wires, which the top's check cannot follow into the abstract, can reach the gate
first.

The partition flow now puts a diode beside each gate that an input port drives, and
beside each SRAM input driven by logic (flow/pmr_tap/gate_diodes.tcl), after the last
repair of global route and again in the ECO. Inputs tied off by a tie cell are left out.

Placement of these diodes was decided on the tree's database of the first start
(``4_cts.odb`` at ``3591e51``), with the port diodes placed as in the flow and one global
route at 4 threads, before the repairs of global route:

.. list-table::
   :header-rows: 1

   * - Placement of the gate diodes
     - Gates without a diode in reach
     - Global route
   * - none (the flow before the change)
     - all but 14, which have their port diode in reach
     - no overflow
   * - at the gate, legalized (the first start)
     - 113 after one pass, diodes moved up to 121 um
     - congested, and the antenna repair's route stopped on ``GRT-0232``
   * - the free gap nearest the gate, fixed
     - 117 (20 um for a cell, 100 um for an SRAM pin)
     - no overflow
   * - as above, and a gate with no gap moves up to 40 um beside its diode
     - 92
     - no overflow
   * - as above with moves up to 60 um, in two passes
     - 28
     - 8 overflow edges (Metal2 1, Metal4 7)
   * - the port diodes' columns by gate instead of by pin, then gaps
     - 92 to 98
     - 8 to 10 overflow edges

The flow takes the last but one: gaps first, then moves up to 60 um, in two passes, with
the antenna repair of global route allowed to go on with congestion. Most gates without
a gap are hold delay cells packed at 64 to 83% of their rows behind the east pins.

Release 1.5 (runs/release_run_6e6df95.rst) was built with this flow. Global route left 32
gates without a diode: 20 inputs of the profile bank and 12 hold delay cells behind east
ports. The top's GDS then had one gate over 1.1 times its limit, one of those 12::

    build/antenna/pmr_tap.lyrdb: 8 items
    build/antenna/pmr_top.lyrdb: 50 items
      FAIL   Ant.b_Metal4       ratio    309.5 limit 200.0 at (2770.06,1628.51)
    antenna-strict: FAIL, 8 items over 1.10 times their limit

It is ``hold4296``, the hold delay cell of ``cfg_coef_wdata[14]`` in ``u_tap0``, whose port
diode stands 87 um away. The two gates of release 1.4 have diodes 5.7 and 4.4 um from
their inputs and are no longer items. The other 42 items of the top and the partition's
eight stand between the limit and 1.1 times it.

Gates moved up to 120 um (trial)
--------------------------------

The flow after release 1.5 lets a gate with no gap in reach move up to 120 um, in place
of 60. The partition was built with it, as a trial, from release 1.5's tree database in
a working clone, at 4 threads, through detailed routing and the GDS, without the ECO or
the timing views::

    [INFO FLW-0936] antenna: 425 gate diodes added, 91 of them beside a gate moved to make room, 17 gates with a diode in reach, 24 with no free site in reach
    [INFO FLW-0936] antenna: 7 gate diodes added, 0 of them beside a gate moved to make room, 439 gates with a diode in reach, 20 with no free site in reach

Every port gate has a diode, and the 20 gates without one are inputs of the profile bank.
Global route ended with congestion warnings (31 regions in its report), as in release
1.5, with setup +0.095 ns and hold +0.032 ns on the flow's estimates at its end, and
detailed routing ended with no violation after one round of antenna repair.
``scripts/swap_partition_gds.py`` then put this partition into release 1.5's top GDS at
its four places, and the strict deck ran on both::

    pmr_tap.lyrdb: 0 items
    antenna-strict: PASS, no item over 1.10 times its limit
    pmr_top.lyrdb: 26 items
      stands Ant.b_TopMetal2    ratio    202.8 limit 200.0 at (3175.34,29.23)
    antenna-strict: PASS, no item over 1.10 times its limit

The top's 26 items are three gates of its own logic, east of the partitions, at 200.3,
200.7 and 202.8, which release 1.5's top GDS has too. No item lies inside a partition.

Timing and the top's own routing are not judged this way.

Release 1.6
-----------

Release 1.6 (runs/release_run_c50380d.rst) was built with this flow from an empty build folder.
The partition's gate diodes came out exactly as in the trial (the same two ``FLW-0936``
lines), so every port gate has a diode and the profile bank's 20 inputs have none. The
strict deck ran on the layouts of the release, after the top's ECO::

    build/antenna/pmr_tap.lyrdb: 0 items
    build/antenna/pmr_top.lyrdb: 10 items
      stands Ant.b_Metal3       ratio    205.8 limit 200.0 at (2852.045,866.265)
    antenna-strict: PASS, no item over 1.10 times its limit

The top's items are one gate of two fingers on Metal3 to TopMetal2, the input of the
top's buffer ``place13077`` at the fence's west edge, on the net that carries
``cfg_coef_wdata[58]`` into ``u_tap2``. No item lies inside a partition.
