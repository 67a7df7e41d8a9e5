Top adders and the die-area goal
================================

The top's worst paths after the closing run ran through the tracking loop's wide sums
and compare-and-select stages (``phase_moved``, ``phase_b1``, ``sum_minus``). The
placed path from ``trk_msg_step[1]`` to ``phase_moved[22]`` still read as a carry chain
of about 25 alternating ``nand2`` and ``nand3`` gates after the three-operand sums had
been mapped as carry-save rows (``d85ab4a``)::

    u_track_loop/_15446_/Y (sg13g2_nor2_1)     6.902
    u_track_loop/_15449_/Y (sg13g2_o21ai_1)    7.193
    ...                                        (24 stages)
    u_track_loop/_15773_/Y (sg13g2_nand2_2)   12.791
    slack (VIOLATED)                          -1.170

Cause
-----

Synthesis maps every adder to a Kogge-Stone prefix tree (``-extra-map
+/choices/kogge-stone.v``). The fine step of Yosys's ``synth`` then runs its own
generic ABC pass, which rebuilds the adders from scratch, and the library mapping that
follows cannot recover the prefix tree. A 25-bit registered sum of two operands and a
carry, synthesized alone with the top's script and timed at slow without wires, shows
it:

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - Gate stages
     - Delay (ns)
   * - Brent-Kung (the default), generic ABC pass
     - 210
     - 32
     - 4.13
   * - Kogge-Stone, generic ABC pass (the flow)
     - 303
     - 25
     - 2.59
   * - Kogge-Stone, generic ABC pass skipped
     - 397
     - 13
     - 1.80

Attempts
--------

Each attempt was taken from synthesis to global route on the partition of ``9595cbc``,
with the flow of its commit. Slack is at slow in functional mode.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Own logic (um2)
     - Die (um2)
     - Placed WNS (ns)
     - After the tree (ns)
     - Global route, first (ns)
   * - carry-save rows, generic ABC pass (``d85ab4a``)
     - 395,564
     - 7,041,895
     - -0.942 (20 endpoints)
     - -0.109
     - -1.028, -0.524 after repair
   * - generic ABC pass skipped in every module
     - 455,964
     - 7,297,943
     - +0.272
     - +0.110
     - -0.585, +0.082 after repair
   * - generic ABC pass skipped in the tracking loop only
     - 417,253
     - 7,169,348
     - not placed
     - -
     - -

Skipping the pass met setup at global route, but it grew the tracking loop from
156,625 to 180,239 um2 and the pitch estimator's accumulators from 114,593 to
154,860 um2. The floorplan sizes the top's fence at 58% starting utilization, so the die
grew with it and broke the die-area goal of 7,042,000 um2. Skipped in the tracking loop
alone, the pass still added 21,700 um2, and the die of 7,169,348 um2 breaks the goal
too. The die-area goal is the specification's own derivation at 58%, so the top's own
logic cannot grow, and the flow keeps the generic pass (``3920549``).

In the second attempt the last incremental global route, after the antenna rounds and
the hold buffers, took setup from +0.082 to -1.665 ns: a ``nor2_1`` came back driving
0.104 pF at 1.34 ns of slew, routed round 61 overflowing edges over a 130 by 150 um
patch of the tracking loop. A rerun with routability-driven placement and one more
round of slew and setup repair after those routes read -1.958 ns at the same place (an
``xor2_1`` at 0.206 pF, 29 overflowing edges). On the netlist that the flow keeps,
routability-driven placement read worse at every stage than timing-driven placement
(placed TNS -8.6 against -1.7 ns, after the tree -0.258 against -0.109 ns, first global
route -1.585 against -1.028 ns), so it was taken out again (``d4f52b6``). The added
round of repair stays (``b621510``). The congestion in the tracking loop is not
resolved.

Adders alone out of the pass
----------------------------

The die is sized in steps of 18.9 um of height, and the floorplan of the closing run
stood 14,600 um2 of own logic (after the scan swap) below the next step. The pass is
therefore skipped only for the tracking loop's three-operand sums with their carry-save
rows and for the adders of its message build (``moved``, ``moved_wrapped``,
``build_reduced``, ``tap_low`` and the taps' ``message_phase``). Synthesis moves them
into a module of their own that the generic pass leaves out, and flattens them back
(``f338235``). Timed at slow without wires, the worst slack at the loop's registers
moved as follows:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Generic pass on every adder (ns)
     - Loop adders out of the pass (ns)
   * - ``sum_zero``, ``sum_minus``, ``sum_plus``
     - +4.052
     - +4.646
   * - ``phase_moved``
     - +3.854
     - +4.671
   * - ``phase_b1``
     - +4.060
     - +4.727
   * - ``trk_msg_phase``
     - +4.050
     - +4.507

Own logic grew from 396,860 to 401,854 um2 and the fence from 776,504 to 785,116 um2
in the same die of 3,356.64 by 2,097.90 um. The release run (runs/release_run_616211c.rst)
carries it. Its placed setup read -0.173 ns (25 endpoints, all in the pitch
estimator's accumulators), against -0.960 ns (15 endpoints, the tracking loop) on the
earlier netlist, and -0.007 ns after the tree, against -0.122 ns.

Two placement changes were judged on the same netlist and partition, at 4 threads
beside the release run, and neither was kept:

.. list-table::
   :header-rows: 1

   * - Change
     - Placed WNS (ns)
     - After the tree (ns)
     - First global route (ns)
     - Balanced (ns)
     - After setup repair (ns)
   * - none (release run, 8 threads)
     - -0.173
     - -0.007
     - -1.371
     - -0.921
     - -0.164 (35 endpoints)
   * - tracking loop's cells padded by one site each side
     - -0.833
     - -0.065
     - not read
     - -1.010
     - stopped
   * - partition pins of 262 broadcast nets behind a buffer at the driver
     - -0.176
     - +0.009
     - -0.937
     - -0.798
     - -0.421 (67 endpoints)

Padding spread the loop's 10,710 cells and lengthened its paths. Splitting the
broadcast nets took 0.43 ns off the first global route, where ``trk_msg_step[0]``
drove 0.24 pF and reached its adder through three buffers and 2.4 ns. After setup
repair the worst paths of both runs were the pitch estimator's accumulators
(``weight_column`` to ``back[37]``), a six-operand sum that the generic pass also
rebuilds as a carry chain of about 40 gates, and there the split run read worse.
Keeping that sum's final adder out of the pass as well added 33,700 um2 with a
Kogge-Stone tree and 17,900 um2 with a Brent-Kung tree at synthesis, against about
9,600 um2 of own area (after the scan swap) left
below the die's next step, so it was not placed.

Not run: the second and third attempts were not routed, and sign-off's equivalence check did
not run on their netlists.
