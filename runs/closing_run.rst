Closing run
===========

``make signoff`` was started at 05:32 UTC on 2026-12-23 in a clean clone at commit
``05e743e``, beside the limits' lock so that the lock check compared it, with an empty
build folder. It did not reach a signed-off design: the partition gives SIGNOFF FAIL on
one class, and the top stopped at global route. This record gives each step in order,
with what was changed on the way.

Checkout
--------

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Commit
     - What changed
   * - 05:32
     - ``05e743e``
     - start, empty build folder
   * - 06:09
     - ``41d4072``
     - bench, model, documents and the ``ci`` target only, during the partition's
       detailed route; no input of a layout step
   * - 06:40
     - ``861f37d``
     - the top's floorplan had stopped on ``no pmr_tap abstract under build/``: the outer
       make had exported the partition's views empty before the partition existed, and
       every later step inherited that. The views are now looked up again in each step.
   * - 06:47
     - ``56327ac``
     - the clock window as inter-clock uncertainty (below); the top restarted from its
       placement

Partition
---------

Synthesis to GDS took 46 minutes at 10 threads. The routed partition read setup
+0.172 ns and hold +0.049 ns, with 10 pins over the 0.87 ns transition limit.
``tap-eco`` routed a repair and left 7 of them, and sign-off then found 44 clock nets
open and 79 minimum-area markers (runs/eco.rst). The routed database, kept by the
install step, was put back and the partition's views were written again from it before
the top started. Its sign-off:

::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 10 pins over; worst cfg_coef_rdata[0] 1.07 ns (at most 0.87),
            cfg_coef_rdata[10] 1.059 ns (at most 0.87)
    PASS  slack        42 of 42 items passed
    PASS  routing, lvs, drc, ir, macros, gatesim, mutants, goals
    SIGNOFF FAIL pmr_tap (not signed off): 28 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Closing run
     - Layouts of ``00b1425``
   * - setup, slow (ns)
     - +0.172
     - +0.076
   * - hold, fast (ns)
     - +0.049
     - +0.074
   * - cell area (um2)
     - 379,783
     - 369,664
   * - transition over 0.87 ns
     - 10 output pins, up to 1.070 ns
     - not limited below the library's 2.51 ns

The ten pins are the coefficient read-back outputs. Their buffers stand beside the
registers at x of about 716 um and drive 2 mm of wire (0.55 pF) to the east pins, and the
repair at global route leaves a net to a port alone unless it is too long. With
repeaters on every wire over 1 mm at global route (commit ``9595cbc``), the same tree
gave no output over the limit at global route, setup +0.047 ns and hold +0.070 ns.
That partition was routed and signed off on its own after the closing run (below).

Top
---

A source latency on ``s_axi_aclk`` for the clock window was refused by sign-off's
constraint check (``s_axi_aclk: a source latency on a generated clock replaces the
measured one``), so the window became 0.1 ns more setup and hold uncertainty between the
two clocks. The top then ran from placement:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Note
   * - placement
     - -0.288 (36 endpoints)
     - -
     - 34,092 own cells, 533,862 um2, 68.7% of the fence
   * - clock tree, repaired
     - -0.043
     - +0.007
     -
   * - first global route
     - -1.341
     - +0.010
     -
   * - gated trees balanced and skewed
     - -1.222
     - -0.132
     - 13 stages on 5 trees for setup
   * - setup repair at global route
     - -0.634 (85 endpoints)
     - -
     - worst ``u_track_loop/sum_zero[24]``
   * - antenna repair
     - -
     - -
     - ``GRT-0232 Routing congestion too high``

The stage stopped there. The repairs had left congestion that the incremental route
after setup repair reported (``GRT-0115``), and the antenna repair's own incremental route
refused it. With setup 0.63 ns short the run would not have gone on to detailed routing
in any case. The worst path runs from the pick register through a 1 mm operand wire with
four repeaters (0.7 ns) into the 26-bit three-operand sum:

::

    u_track_loop/pick_q[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)        3.696
    u_track_loop/wire2589/X (sg13g2_buf_2)                       5.526
    u_track_loop/wire2586/X (sg13g2_buf_8)                       6.051
    u_track_loop/sum_zero[24]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    11.029
    -1.048   slack (VIOLATED), before repair

The wire model fitted to the top's own extraction (runs/pmr_top/transition.rst) reads
such wires longer than the earlier model did, which had read the layouts of ``00b1425``
0.39 ns optimistic on average over sign-off's 20 worst endpoints. The limits on
transition and wire length add repeaters on those wires. The top's own logic, and the
tracking loop most, are short of the period on this floorplan by about 0.6 ns under
these constraints.

Partition with repeaters on long wires
--------------------------------------

After the closing run the partition was taken on from the same clock tree, with the
global route of commit ``9595cbc`` (repeaters on every wire over 1 mm), through detailed
routing, GDS and its views, and signed off on its own:

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing, lvs, drc, ir, macros, gatesim, mutants, goals
    FAIL  record       17 of 18 items passed
            fail cell_area_um2: 3.8235e+05, recorded as 3.6966e+05 (within 7.39e+03)

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition of ``9595cbc``
   * - setup, slow (ns)
     - +0.138
   * - hold, fast (ns)
     - +0.051
   * - cell area (um2)
     - 382,354
   * - IR drop
     - 0.141%
   * - transition over 0.87 ns
     - none

The one failing class compares the run's figures with ``runs/signoff.csv``, which holds
the earlier partition's; that run was made without recording. Every design class
passes. Its stages up to the clock tree were built in a trial folder from inputs equal
to those of ``9595cbc``, at the same thread count, so it is not yet the product of one
``make signoff``, and no top has been built on it.

Repeater spacing at the top
---------------------------

Repeaters every 1 mm cost delay where the repair tool puts the spacing of least delay at
1.6 mm. On the closing run's balanced database, global route with ``TOP_MAX_WIRE_LENGTH``
at 1,600 um repaired setup to -0.589 ns (84 endpoints, the same ``sum_zero[24]``) against
-0.634 ns at 1,000 um, and placement at 1,600 um, on the partition of ``9595cbc``, read
-0.242 ns against -0.288 ns. The spacing moves the top by a few hundredths of a
nanosecond; the tracking loop's shortfall lies elsewhere. Past the operand wire, the
path to ``sum_zero[24]`` is a chain of about thirty two-input NAND and OAI stages
(4.7 ns) through the 26-bit sum of three operands (``base_zero + pair_low_zero +
pair_high_zero`` in rtl/track_loop.sv), where the synthesis script maps two-operand
adders to Kogge-Stone.

Three-operand sums
------------------

The synthesis log shows why: ``alumacc`` merges each sum of three operands into a
``$macc_v2`` cell, four of them in the tracking loop (``sum_zero``, ``sum_minus``,
``sum_plus`` and the phase's ``product_base + row_high + row_low``), and those never
become the ``$alu`` cells that the Kogge-Stone map replaces. Mapping them with
``maccmap`` right after the coarse synthesis gives each a carry-save row and one
two-operand adder, which the map then takes (commit ``d85ab4a``). Unmapping them
into two chained adds (``maccmap -unmap``) was tried first and put the phase's sum at
-3.669 ns. Judged at placement, on the partition of ``9595cbc``:

.. list-table::
   :header-rows: 1

   * - Placement
     - Closing run
     - Three-operand sums mapped
   * - own cells, area (um2)
     - 34,092, 533,862
     - 33,866, 532,182
   * - setup, slow: WNS (ns), TNS (ns), endpoints
     - -0.288, -3.9, 36
     - -0.942, -1.7, 20
   * - worst endpoint but the first
     - -0.280 (``sum_zero[24]``)
     - -0.141 (``trk_msg_phase[43]``)

The one endpoint at -0.942 ns (``phase_b1[10]``) is reached through a chain of 27
``rebuffer`` cells that repair strung at placement, the kind that the tree stage removes
before it repairs again. The sums no longer lead the list (``sum_plus[24]`` at -0.063
ns). Taken on through the tree and global route:

.. list-table::
   :header-rows: 1

   * - Stage, setup at slow (ns)
     - Closing run
     - Three-operand sums mapped
   * - clock tree, repaired
     - -0.043
     - -0.109
   * - first global route
     - -1.341 (TNS -167.7)
     - -1.028 (TNS -117.3)
   * - setup repair at global route
     - -0.634 (85 endpoints)
     - -0.524 (74 endpoints), worst ``u_track_loop/phase_b1[18]``

The mapping gains about a tenth of a nanosecond where it counts, and the tracking loop
is still half a nanosecond short at global route. Neither detailed routing nor
sign-off's equivalence check has run on the new netlist.

Not run
-------

With no routed top from this run, the top's sign-off, ``top-eco``, the scan shift and
four-state simulations on the new layouts, flat timing, the floorplan targets and clock
report, the strict antenna deck and the hand-off views were not run on it. Their last
figures are those of the layouts of ``00b1425`` (runs/outline_goals.rst,
runs/pmr_top/clock_report.rst, runs/antenna_strict.rst). ``make function`` and ``make
formal`` passed at ``41d4072``.
