Tomar-PMR integration
=====================

.. begin generated outline, written by make integration-notes (scripts/integration_notes.py)

``pmr_top`` is delivered as a hard block of 3,356.64 by 2,097.90 um on IHP SG13G2, with
the four ``pmr_tap`` partitions inside it.

.. end generated outline

The ports and registers are specified in the Tomar-PMR interface, and the function in the
Tomar-PMR specification.

.. begin generated run, written by make integration-notes (scripts/integration_notes.py)

The figures read from the views in these notes are those of ``make handoff`` at commit
``4d70481`` (2026-12-28 19:26 UTC), run in a working tree that differed from the commit
only in ``runs/signoff.csv``. Its manifest names every view with the run and database that
it was written from. The views are of the layouts of that build,
``build/pmr_tap/final.odb`` and ``build/pmr_top/final.odb``, whose GDS files begin with
the SHA-256 ``cce2ff40948f`` and ``59c5b192ecda``, and the power and IR drop figures come
from the same layouts' sign-off runs.

.. end generated run

The views of a release come from one ``make signoff`` in an empty build folder, which lays
out both levels and writes the views at the same commit. ``make integration-notes`` writes
these figures into the notes from ``build/handoff/``, and ``make integration-check``, which
``make signoff`` runs after the hand-off, fails when one of them differs from the views.
Figures set by the specification, such as the periods and uncertainties, are not read from
the views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode (``func``)
     - Scan shift (``shift``)
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns (25 MHz)
   * - ``s_axi_aclk``
     - 17.39 ns, ``clk`` divided by 2 outside the block, rising edges aligned
     - 40 ns, the waveform of ``clk``

.. begin generated clock-pins, written by make integration-notes (scripts/integration_notes.py)

The clock pins are on the south edge, on Metal2, with ``clk`` at x = 3,049.92 um and
``s_axi_aclk`` at x = 3,052.32 um.

.. end generated clock-pins

The two clocks are synchronous, and every path between them is timed. The timing assumes
that each rising edge of ``s_axi_aclk`` at its port lies within 0.1 ns either side of the
matching rising edge of ``clk`` at its port, at every corner. The SDC gives ``s_axi_aclk``
0.1 ns more setup and hold uncertainty on every path between the two clocks to cover that window, and
the delivered SDC keeps it. The chip's divider and clock distribution must hold the two
ports to the window. The setup uncertainty of 0.26 ns and the hold uncertainty of 50 ps
cover each clock's own jitter and are not part of the window.

In scan shift both clocks carry the 25 MHz waveform of ``clk``, with ``test_mode`` and
``scan_en`` high.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is the mean clock arrival at a level's own registers, measured from
the level's clock port, midway between the early and late arrival of each register. At
the top these are the top's own registers, since each partition is timed there by its
Liberty view. The figures are from the delivered netlists and parasitics at each corner,
as read by the resolution of the delivered SDC (``make handoff``).

.. begin generated insertion-delay, written by make integration-notes (scripts/integration_notes.py)

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``pmr_top``
     - ``clk``
     - 3.080
     - 1.917
     - 1.273
   * - ``pmr_top``
     - ``s_axi_aclk``
     - 3.313
     - 2.055
     - 1.373
   * - ``pmr_tap``
     - ``clk``
     - 2.366
     - 1.551
     - 1.094

At the slow corner the top's register nearest the mean of ``clk`` has its early and late
arrivals at 2.926 and 3.234 ns, 5.0% below and above the mean of 3.080 ns.

.. end generated insertion-delay

The spread is the SDC's on-chip variation of 5%.

The mean is the reference of every port budget. A budget gives the time outside the
block, counted from the clock edge as it reaches the mean register, so the block's own
insertion delay is already accounted for on its side of the port. Clock skew that the
chip adds between its registers and the block's clock port is the chip's.

Port budgets
~~~~~~~~~~~~

.. begin generated port-budgets, written by make integration-notes (scripts/integration_notes.py)

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` input, output (ns)
     - ``shift`` input, output (ns)
   * - ``pix_in_*``
     - ``clk``
     - 3.5
     - 8.0
   * - ``pix_out_*``
     - ``clk``
     - 3.9
     - 8.0
   * - ``s_axi_*`` but the clock and reset
     - ``s_axi_aclk``
     - 8.7, 8.7
     - 8.0, 8.0
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 4.35, 4.35
     - 8.0, 8.0
   * - ``rst_n``
     - ``clk``
     - asynchronous, see below
     - 8.0
   * - ``s_axi_aresetn``
     - ``s_axi_aclk``
     - asynchronous, see below
     - 8.0

The figures are maximum delays. Every minimum delay is zero. Every input is timed with the
drive of ``sg13g2_buf_4`` and every output with a load of 10 fF.

.. end generated port-budgets

The SDC holds every data net to a transition of 0.87 ns and every clock net to 0.43 ns,
the nets at the ports included, so a chip that drives a port more weakly than that buffer
must check the port's transition against these limits.

The project's SDC takes each budget from the mean register arrival through a helper of the
sign-off tool, which a chip's tools do not have. The delivered SDC holds plain numbers
instead, one file per mode and corner. An input delay there is the budget plus the clock
arrival at the register nearest the mean, and an output delay is the budget less that
arrival. The register's late arrival goes into every ``-max`` delay and its early arrival
into every ``-min`` delay, on inputs and outputs alike, as the timer takes them from the
project's SDC. A delay in the delivered SDC therefore counts from the clock edge at the
block's clock port, as a chip's SDC does. The head of each file names the register and
gives its arrivals and the mean at that corner.

.. begin generated sdc-example, written by make integration-notes (scripts/integration_notes.py)

At the slow corner in the functional mode, for example, ``pix_in_*`` has an input delay of
6.7338 ns (max) and 2.9258 ns (min), and ``pix_out_*`` an output delay of 0.6662 ns (max)
and -2.9258 ns (min).

.. end generated sdc-example

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Active
     - Synchronizer
   * - ``rst_n``
     - ``clk``
     - low
     - ``u_core_reset``, then ``u_core_reset_late``, two flip-flops each, then one more
       ``pmr_reset_sync`` in each partition (``u_reset``)
   * - ``s_axi_aresetn``
     - ``s_axi_aclk``
     - low
     - ``u_axi_reset``, two flip-flops

Both resets are asynchronous at the ports. Each is synchronized in its own domain, for
assertion and release, so either may be driven by the chip without regard to the clocks.
Both clocks must run while either reset is asserted, and each reset must be held low for
at least two cycles of its clock. The AXI reset takes effect in its domain's logic two
``s_axi_aclk`` edges after the port falls, and the logic leaves reset two edges after the
port rises. The core reset takes effect in the top's core logic four ``clk`` edges after
``rst_n`` falls and leaves it four edges after ``rst_n`` rises, and reaches the
partitions' logic two edges later. Either domain may be reset alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - During the reset
     - After the reset
   * - core alone (``rst_n``)
     - ``pix_out_valid``, ``pix_out_sol`` and ``pix_out_eol`` are low and pixels in
       flight are lost. The register port stops raising its ready outputs two ``clk``
       edges before the reset takes effect in the core logic, so ``s_axi_awready``,
       ``s_axi_wready`` and ``s_axi_arready`` are low at every AXI edge after it takes
       effect. A transfer accepted up to the edge at which it takes effect and not yet
       answered completes with SLVERR, and a request that the master holds is served
       after the reset. The AXI registers keep their values.
     - The AXI ready outputs stay low for four more core cycles. The taps ignore their
       pixel inputs until the first line message, which comes at most 64 cycles after the
       reset ends, so a line that starts in the first cycle after the reset is ignored
       whole and flags nothing.
   * - AXI alone (``s_axi_aresetn``)
     - The AXI slave and every AXI register return to their reset values, and a transfer
       in flight is abandoned. ``EVENTS`` is held in the core and keeps its bits. ``RUN``
       returns to 0, so every tap finishes the line in progress and then ignores its
       inputs. A coefficient write already passed to the core completes in the bank. The
       core sees the reset values in the second core cycle after the reset takes effect,
       as it sees a write of each configuration register.
     - The first transfer is accepted normally. The step is 1.5 (``0x600000``) from the
       next line start.

The timing of the resets is given under timing exceptions below. In scan shift
``test_mode`` takes both resets straight to the registers, and they are timed as clocked
inputs.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Functional use
     - Scan shift
   * - ``test_mode``
     - 0
     - 1: bypasses every reset synchronizer and holds every clock gate open
   * - ``scan_en``
     - 0
     - 1: the scan flip-flops take their chain input
   * - ``scan_in[39:0]``
     - any value, timed by its port budget
     - chain inputs
   * - ``scan_out[39:0]``
     - follows the chain's last flip-flop, timed by its port budget
     - chain outputs

The block has 40 full-scan chains, all clocked by ``clk``, shifted at 25 MHz. Each chain
starts at its ``scan_in`` pin and ends on a buffer at its ``scan_out`` pin, with no
inversion along it. The synchronizer flip-flops are left out of the chains. The lengths
below are traced in the delivered netlists. ``make scan-sim`` traces the same chains in the
routed databases and shifts patterns through every chain of the gate netlists.

.. begin generated scan-chains, written by make integration-notes (scripts/integration_notes.py)

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in``, ``scan_out`` bits)
     - Level
     - Length (flip-flops)
   * - 8t to 8t + 1
     - partition t (``u_tap0`` to ``u_tap3``)
     - 311
   * - 8t + 2
     - partition t
     - 312
   * - 8t + 3 to 8t + 4
     - partition t
     - 311
   * - 8t + 5
     - partition t
     - 312
   * - 8t + 6
     - partition t
     - 311
   * - 8t + 7
     - partition t
     - 312
   * - 32 to 33
     - top
     - 460
   * - 34
     - top
     - 461
   * - 35 to 36
     - top
     - 460
   * - 37
     - top
     - 461
   * - 38
     - top
     - 460
   * - 39
     - top
     - 461

The partitions hold 2,491 scan flip-flops each and the top 3,683, 13,647 in all. A full
load takes 461 shift cycles, 18.44 us at 25 MHz. The spare flip-flops (24 in each
partition, 40 at the top) are on no chain.

.. end generated scan-chains

Capture (``scan_en`` low with ``test_mode`` high) is not a mode of its own in the SDC. Its
paths are the functional ones, which the functional mode times at 115 MHz, and the resets,
which the shift mode times at 25 MHz.

Pins
----

.. begin generated pins-intro, written by make integration-notes (scripts/integration_notes.py)

Every signal pin is a rectangle of 0.3 by 1.0 um at the die edge, on Metal2 along the
south edge and on Metal3 along the west and east edges.

.. end generated pins-intro

The table gives the pin centres along the edge, from the die's lower-left corner. The full
list, with every pin's layer and position, is delivered with the views
(``pmr_top_pins.tsv``).

.. begin generated pins, written by make integration-notes (scripts/integration_notes.py)

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - From (um)
     - To (um)
   * - ``pix_in_*`` of tap 0
     - west
     - Metal3
     - y = 1,790.88
     - 1,812.72
   * - ``pix_in_*`` of tap 1
     - west
     - Metal3
     - y = 1,288.56
     - 1,310.40
   * - ``pix_in_*`` of tap 2
     - west
     - Metal3
     - y = 786.24
     - 808.08
   * - ``pix_in_*`` of tap 3
     - west
     - Metal3
     - y = 283.92
     - 305.76
   * - ``pix_out_*`` of tap 0
     - east
     - Metal3
     - y = 1,253.28
     - 1,649.76
   * - ``pix_out_*`` of tap 1
     - east
     - Metal3
     - y = 844.62
     - 1,241.52
   * - ``pix_out_*`` of tap 2
     - east
     - Metal3
     - y = 436.38
     - 833.28
   * - ``pix_out_*`` of tap 3
     - east
     - Metal3
     - y = 28.56
     - 425.04
   * - ``scan_in[39:0]``
     - south
     - Metal2
     - x = 2,831.04
     - 2,933.76
   * - ``scan_out[39:0]``
     - south
     - Metal2
     - x = 2,936.64
     - 3,039.36
   * - ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``s_axi_aclk``, ``s_axi_aresetn``
     - south
     - Metal2
     - x = 3,041.76
     - 3,055.20
   * - write address and data, ``s_axi_awaddr`` to ``s_axi_wvalid``
     - south
     - Metal2
     - x = 3,057.60
     - 3,202.56
   * - write response, ``s_axi_bready`` to ``s_axi_bvalid``
     - south
     - Metal2
     - x = 3,205.44
     - 3,213.12
   * - read address and data, ``s_axi_araddr`` to ``s_axi_rvalid``
     - south
     - Metal2
     - x = 3,215.52
     - 3,355.20

The north edge has no pin. The pixel inputs of each tap enter at the height of its
partition, and the output bus leaves on the east edge below the keep-out, tap 0 highest.
Along the south edge the pins stand in the order of the table from west to east, each bus
with bit 0 westmost, and ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``s_axi_aclk``
and ``s_axi_aresetn`` 2.40 to 2.88 um apart in that order.

.. end generated pins

The partition's pins, for its own views, are queried from its routed database in the same
way (``pmr_tap_pins.tsv``). Its port budgets and pin order are given in the partition
floorplan document.

.. begin generated partition-pins, written by make integration-notes (scripts/integration_notes.py)

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
     - From (y, um)
     - To (y, um)
   * - ``pix_in_*``, 27 pins
     - west
     - Metal3
     - 219.66
     - 241.50
   * - all other signal pins, 391, with ``clk`` at 46.62 on Metal5
     - east
     - Metal3 and Metal5, alternating
     - 4.20
     - 169.68

The supply pins are vertical TopMetal1 straps, 2.2 um wide and 454.04 to 454.86 um long,
37 of ``VSS`` from x = 16.00 to 2,737.60 um and 36 of ``VDD`` from x = 53.80 to 2,699.80
um, every 75.60 um on each net. ``VDD`` also has a shape of 2.2 by 163.39 um at x = 838.22
um.

.. end generated partition-pins

Process monitor keep-out
------------------------

.. begin generated keep-out, written by make integration-notes (scripts/integration_notes.py)

The block leaves a square of 419.58 um in its north-east corner for the chip's process
monitor, from x = 2,937.06 to 3,356.64 um and y = 1,678.32 to 2,097.90 um. It holds no
cell, no signal wire and no signal pin of the block. The block carries a placement
blockage and routing obstructions from Metal1 to Metal5 (with the vias up to TopVia1) over
it, and the delivered abstract leaves those layers open there.

.. list-table::
   :header-rows: 1

   * - Layers
     - Inside the keep-out
     - Delivered abstract
   * - Metal1 to Metal5, Cont to TopVia1
     - nothing of the block
     - open
   * - TopMetal1
     - 11 vertical supply straps of the top, 2.2 um wide
     - blocked
   * - TopMetal2
     - 12 horizontal supply straps, 10 um wide, which are supply pins, and the TopVia2
       cuts to the TopMetal1 straps
     - blocked

.. end generated keep-out

The block's supply grid crosses the keep-out on TopMetal1 and TopMetal2, so a monitor
placed there must stay below TopMetal1. The block's own wires may run up to the keep-out's
edges, so the monitor must keep its own spacing to them.

Layers
------

The delivered abstract blocks the whole block on every layer it uses, except the
keep-out.

.. list-table::
   :header-rows: 1

   * - Layers
     - Blocked by the abstract
     - Used inside the block
   * - Metal1 to Metal5
     - the whole block but the keep-out
     - cells, signal routing and the partitions' grids
   * - TopMetal1
     - the whole block
     - signal routing of the top, the partitions' supply pins, the top's vertical straps
   * - TopMetal2
     - the whole block
     - the top's supply straps, which are the block's supply pins

No chip wire can therefore cross the block. The partitions' own abstract blocks Metal1
to TopMetal1 over the whole partition.

Power
-----

The block has one supply, ``VDD``, at 1.20 V nominal (1.08 to 1.32 V over the corners),
and one ground, ``VSS``. Both are brought in on TopMetal2.

.. begin generated supply-pins, written by make integration-notes (scripts/integration_notes.py)

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Width (um)
     - Centres (y, um)
   * - ``VSS``
     - 28 horizontal TopMetal2 straps across the whole width
     - 10.0
     - 13.60 to 2,054.80, every 75.60
   * - ``VDD``
     - 28 horizontal TopMetal2 straps across the whole width
     - 10.0
     - 51.40 to 2,092.60, every 75.60

Every strap also carries a pin shape of 2.0 by 10.0 um at either end. The abstract further
lists the Metal1 ends of the standard-cell rails at the west and east edges as supply
pins, 500 on each net, 0.16 by 0.44 um. They need no connection, and the IR drop figures
below assume none.

.. end generated supply-pins

The static IR drop limit of 3% per rail is shared as 2% inside a partition and 1% at the
top, measured from the block's TopMetal2 pins. Each level's sign-off computes the drop
at the power of the functional workload (the testbench's ``workload`` run on the final
netlist, at the typical corner, 1.20 V and 25 C), with an ideal supply at every pin of the
level's highest supply layer, which is TopMetal2 for the top and the partition's
TopMetal1 pins for each partition. The chip's grid must therefore hold every TopMetal2
strap at the supply, and its own drop up to the straps comes on top of the 3%. The top's
figures are its own drop from the TopMetal2 pins to its cells and to the partitions'
TopMetal1 pins, with each partition drawing the power of its own sign-off run.

.. begin generated ir-drop, written by make integration-notes (scripts/integration_notes.py)

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Limit
     - ``VDD``
     - ``VSS``
     - Run
   * - ``pmr_tap``
     - 32.35
     - 2.0%
     - 0.120% (1.44 mV)
     - 0.100% (1.20 mV)
     - ``make signoff-tap``
   * - ``pmr_top``
     - 148.4, the four partitions' 129.4 included
     - 1.0%
     - 0.076% (0.91 mV)
     - 0.228% (2.73 mV)
     - ``make signoff-top``

The two levels' worst figures add up to at most 0.20% on ``VDD`` and 0.33% on ``VSS``,
against the 3%.

.. end generated ir-drop

Timing exceptions
-----------------

Both SDCs are read with ``SIGNOFF_MODE`` set to ``func`` or ``shift``. Neither has a
multicycle path, a clock group or a disabled timing arc. Every exception, and the case
analysis, is listed here with the reason and what proves it or what the chip must assert.
The crossing checks are those of the last ``make signoff-top`` and ``make signoff-tap``
runs.

.. list-table::
   :header-rows: 1
   :widths: 12 8 28 26 26

   * - SDC
     - Mode
     - Constraint
     - Reason
     - Proof or assertion
   * - both
     - ``func``
     - ``set_case_analysis 0`` on ``test_mode``
     - In functional use the reset synchronizers are in the path and the clock gates are
       under logic control.
     - The chip must hold ``test_mode`` low in functional use (Tomar-PMR interface, Test
       inputs).
   * - both
     - ``func``
     - ``set_case_analysis 0`` on ``scan_en``
     - The scan multiplexers select their functional inputs.
     - The chip must hold ``scan_en`` low in functional use. The sign-off configuration
       declares ``scan_en`` held at 0 for the scan ports that the layout flow inserts.
   * - both
     - ``shift``
     - ``set_case_analysis 1`` on ``test_mode``
     - In scan shift the synchronizers are bypassed and the clock gates held open.
       ``scan_en`` is left free, so its paths to the scan flip-flops' enables are timed at
       the 40 ns shift period with the shift mode's port budgets.
     - The tester holds ``test_mode`` and ``scan_en`` high while shifting.
       ``make scan-sim`` shifts every chain of both levels' gate netlists with both high.
       The partitions' views carry no setup arc on ``scan_en``, so the enable into the
       partitions is timed only flat (``make flat-sta``), which finds 1.040 ns of setup
       slack at the slow corner.
   * - ``pmr_top``
     - ``func``
     - ``set_max_delay 4.35 -ignore_clock_latency -from rst_n``
     - The core reset is asynchronous and enters the two-flop synchronizer
       ``u_core_reset``, which ``u_core_reset_late`` follows. Only its wire to the first
       stage is bounded, to half the ``clk`` period, and the input delay of 0 at the
       clock's edge counts into the bound.
     - The sign-off's crossing check passes. It finds one crossing from ``rst_n``, into
       ``u_core_reset.stage_first`` with the structure of the reset scheme, and no
       crossing without a listed scheme.
   * - ``pmr_top``
     - ``func``
     - ``set_max_delay 17.39 -ignore_clock_latency -from s_axi_aresetn``
     - The AXI reset likewise enters ``u_axi_reset``. The bound is the ``s_axi_aclk``
       period, and its input delay of 8.7 ns, which counts from the mean register arrival,
       lies inside it.
     - The same check finds one crossing from ``s_axi_aresetn``, into
       ``u_axi_reset.stage_first``.
   * - ``pmr_top``
     - ``func``
     - ``set_false_path -hold -from`` ``rst_n`` and ``s_axi_aresetn``
     - No hold check on an asynchronous input into a synchronizer.
     - The same crossing check.
   * - ``pmr_tap``
     - ``func``
     - ``set_max_delay 4.35 -ignore_clock_latency -from rst_n``
     - The top's synchronized reset is synchronized again in the partition's ``u_reset``.
       Its input delay of 0 counts from the mean register arrival.
     - The partition's crossing check passes with one crossing from ``rst_n``, into
       ``u_reset.stage_first``.
   * - ``pmr_tap``
     - ``func``
     - ``set_false_path -hold -from rst_n``
     - As at the top.
     - The same crossing check.

The layout flow also sets ``PMR_SCAN_EN_FREE``, which leaves ``scan_en`` free in the
functional mode, removes its setup check there (it is timed in shift, at 40 ns) and keeps
the hold check of the resets, so that placement and repair see the shift paths. The
sign-off and the delivered SDCs are read without it, so they hold ``scan_en`` at 0 in the
functional mode.

Spare cells
-----------

Both levels carry spare-cell groups in their base layers for changes by metal and via
masks alone (the Tomar-PMR specification, section Spare cells): 24 in each partition,
between the macros and in the logic bands, and 40 in the top's fenced column, none in the
keep-out or the channels. Each group holds two ``sg13g2_inv_1``, an ``sg13g2_inv_2``, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, an ``sg13g2_mux2_1``, an ``sg13g2_a21oi_1``,
an ``sg13g2_buf_2``, an ``sg13g2_buf_8`` and an ``sg13g2_sdfrbpq_1``, with its inputs on
three tie cells of its own and its outputs open. Every cell is named
``spare_<group>_<cell>`` in the netlists and the layout, and every function cell lies
within 200 um of a group. The spare flip-flops are clocked by ``clk`` on the tree, next
to the registers around them, and are on no scan chain.

A change by metal only takes the cells of the groups nearest the change: each spare input
that the change uses moves from its tie net to its signal, the spare output drives the new
load, and the spare flip-flop keeps its clock. Its reset stays on the tie unless the
change joins it to the domain's reset, and its scan enable stays low, so that it is not
scanned unless the change also stitches it into a chain. No cell moves, since the groups
stand fixed. A spare output that lies under another net's Metal2 cannot be reached
without moving that net, so such a cell is left free. A change inside a partition holds
for all four copies.

Every spare cell of this layout is free. Version ``0x02`` (release 1.3) is such a change
of release 1.2's top. It uses 12 cells of that top's groups 8, 11 and 13, listed in the
patch list ``eco/v02_patch.txt`` with every pin and net, which runs at the commit of
release 1.3 (``0d1c64e``).

.. list-table::
   :header-rows: 1

   * - Group
     - Used cells
     - Function
   * - 8
     - ``nor0``, ``nor1``, ``mux0``
     - none of ``EVENTS`` bits 7 to 10
   * - 11
     - ``nor0``, ``nor1``, ``nand0``, ``aoi0``, ``inv0``
     - any of bits 0, 1, 3 and 6, and the ``STATUS`` term into read data bit 5
   * - 13
     - ``nor0``, ``nor1``, ``mux0``, ``aoi0``
     - the OR of all eleven bits (``event_pending``)

In the layout the nets whose connections changed (34 for version ``0x02``) lose their
wires and are routed again in a session of their own, in which every other net is held as
special wiring, and their new wiring is spliced into the released layout (``make
v02-layout`` at that commit). Every other wire, the clock trunks included, stays as
released. The GDS, the netlist, LVS and the timing views are then written again as for
any routed level.

Views
-----

``make handoff`` writes the views to ``build/handoff/``, one folder for each level and one
for the sky130 reference. ``MANIFEST.txt`` names the commit, whether the working tree had
changes, and for every file its SHA-256, the make target that wrote it, and the database
or source it was written from.

.. list-table::
   :header-rows: 1

   * - Files
     - Content
     - Written by
   * - ``pmr_top.gds``, ``pmr_tap.gds``
     - layout, the top with the partitions merged
     - ``make top-gds``, ``make tap-gds``
   * - ``pmr_top.lef``, ``pmr_tap.lef``
     - abstract, the top's open over the keep-out on Metal1 to Metal5
     - ``make handoff``, ``make tap-abstract-final``
   * - ``pmr_top_CORNER.lib``, ``pmr_tap_CORNER.lib``
     - timing model at slow, typical and fast
     - ``make handoff``, ``make tap-abstract-final``
   * - ``pmr_top.v``, ``pmr_tap.v``
     - netlist of the routed database, antenna diodes included, without fill and decap
       cells
     - each level's sign-off run, copied by ``make views``
   * - ``pmr_top_CORNER.spef``, ``pmr_tap_CORNER.spef``
     - parasitics at slow, typical and fast
     - each level's sign-off run, copied by ``make views``
   * - ``pmr_top_MODE_CORNER.sdc``, ``pmr_tap_MODE_CORNER.sdc``
     - constraints of ``func`` and ``shift`` at slow, typical and fast, with numbers for
       the mean register arrival
     - ``make handoff``
   * - ``pmr_top_pins.tsv``, ``pmr_tap_pins.tsv``
     - every pin shape with its layer, edge, centre and size
     - ``make handoff``, from the routed databases
   * - ``sky130/pmr_top.v``
     - the flat sky130 reference synthesis
     - ``make sky130-synth``

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
     - Extraction
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - nominal rules, capacitance times 1.12
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal rules
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - nominal rules, capacitance times 0.88

Each Liberty view is written in a session of its own, with one corner loaded, because
with several corners loaded the fast view took the slow corner's delays. The partition's
views are its flow's abstract of its routed database, the views with which the top was
built. The top's Liberty is written from the flat design, with the four partition netlists
and their parasitics, and it starts at the clock ports without the source latency. The
factors of 1.12 and 0.88 on the extracted capacitance are the spread of the kit's other
extraction rule sets, as the sign-off applies them.

Every delivered SDC is read back by ``make handoff`` into the timer with the delivered
netlist and the SPEF of its corner (the top with the partition's Liberty view of that
corner), and the worst setup and hold slack of the paths from or to each port, rise and
fall, must agree with those of the project's SDC within 2 ps. A difference, a missing
result or a session that does not finish fails the target.

.. begin generated sdc-check, written by make integration-notes (scripts/integration_notes.py)

.. list-table::
   :header-rows: 1

   * - Level
     - Modes and corners
     - Ports compared
     - Largest difference (ns)
   * - ``pmr_tap``
     - ``func`` and ``shift`` at slow, typical and fast
     - 417
     - 0.0001
   * - ``pmr_top``
     - ``func`` and ``shift`` at slow, typical and fast
     - 450
     - 0.0001

.. end generated sdc-check

The clock ports are left out of the comparison. A delay changed by 10 ps in a copy of the
top's functional slow-corner SDC (the ``-max`` output delay of ``s_axi_rdata[0]``) made the
check fail on that port's rise and fall setup slack.

Version
-------

The version in bits 7 to 0 of ``ID`` is set by eight pairs of tie cells, so that a
revision of the metal and via layers alone can change it. Bit i has the pair
``u_axi_regs/u_revision/revision_bit<i>_high`` (``sg13g2_tiehi``) and
``u_axi_regs/u_revision/revision_bit<i>_low`` (``sg13g2_tielo``). The two cells of a pair
abut in one row, the high cell to the west, and are fixed beside the gate of the read
multiplexer that takes the bit. One cell of each pair drives the bit's net
``u_axi_regs/version[i]``, and the output of the other is left open. Both cells are
connected to ``VDD`` and ``VSS``. The timer sees each bit as a constant.

``make revision-check`` prints, for a layout database, where every cell of the eight pairs
stands, which cell drives each bit and the gate pin it reaches, and the version that the
layout gives. It fails when that version differs from the low byte of ``BLOCK_ID`` in
the RTL, or when a pair has a cell missing, unfixed or without supply, or has both or
neither cell connected. It reads ``build/pmr_top/final.odb`` unless ``REVISION_ODB``
names another database. The table gives the connected cell of each pair for version
``0x03`` (release 1.4), and ``make revision-check`` gives their positions and load pins
in the built layout.

.. list-table::
   :header-rows: 1

   * - Bit
     - Value
     - Connected cell
   * - 0
     - 1
     - ``revision_bit0_high``
   * - 1
     - 1
     - ``revision_bit1_high``
   * - 2
     - 0
     - ``revision_bit2_low``
   * - 3
     - 0
     - ``revision_bit3_low``
   * - 4
     - 0
     - ``revision_bit4_low``
   * - 5
     - 0
     - ``revision_bit5_low``
   * - 6
     - 0
     - ``revision_bit6_low``
   * - 7
     - 0
     - ``revision_bit7_low``

The low cell of each pair starts 1.92 um east of the high cell, in the same row.

A new version
~~~~~~~~~~~~~

Each bit that changes has its net moved from the output of one cell of its pair to the
other. Both outputs are Metal1 pins about 2 um apart, so the edit redraws only that net's
wires and vias and leaves every cell and base layer as it is. In the routed block the
eight nets run on Metal1 to Metal3, with Via1 and Via2.

.. list-table::
   :header-rows: 1

   * - Change
     - Disconnect
     - Connect
   * - 0 to 1
     - ``L_LO`` of ``revision_bit<i>_low``
     - ``L_HI`` of ``revision_bit<i>_high``
   * - 1 to 0
     - ``L_HI`` of ``revision_bit<i>_high``
     - ``L_LO`` of ``revision_bit<i>_low``

In the layout database the pairs and their nets are marked dont-touch, which blocks a
disconnect as well as repair, so the marks are cleared for the edit and set again after
it. The moved nets are then routed again with the rest of the change, every other wire
held. The new version also goes into the low byte of ``BLOCK_ID`` in ``axi_regs``, the
reset value of ``ID`` in the interface and the model's identifier, with the bench's cases
generated again, so that the bench, the model and ``make revision-check`` agree with the
layout. A full rebuild from that RTL connects the other cell of each changed pair from
synthesis on.

Version ``0x02`` (release 1.3) moves bit 0 to ``revision_bit0_low`` and bit 1 to
``revision_bit1_high`` on release 1.2's top (version ``0x01``), through a patch to a copy
of the RTL (``eco/rtl.patch``) that runs at the commit of release 1.3. The RTL holds
version ``0x03`` from release 1.4, a new layout whose bits 0 and 1 take their high cells
from synthesis on.
