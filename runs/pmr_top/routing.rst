pmr_top clock tree and routing
==============================

The top was taken from placement to a merged GDS with ``make top-cts top-groute
top-route top-gds`` (``flow/top_route.mk``), on 4 threads and 6 for the detailed router.
It was placed on the partition's views from placement, with ideal partition clocks, and
the partition was laid out again three times while the top ran, so the layout is a first
pass that shows the problems of the top, not a candidate for sign-off. A trial sign-off
run read it:

::

    signoff run signoff/pmr_top.toml --only placement,macros,grid,routing,antenna,slack,clocks,electrical -j 3

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Overflow, violations
     - Setup WNS / TNS, slow (ns)
     - Hold, slow / fast (ns)
   * - ``top-cts``
     - 4.5 min
     - -
     - -0.685 / -8.8
     - +0.031 / -0.090
   * - ``top-groute``, first route
     - 10 min
     - overflow 0, 147 antenna nets
     - -1.400 / -118.5
     - -0.225 / -0.113
   * - ``top-groute``, after repair
     -
     - overflow 0, antennas 0
     - -1.074 / -23.7
     - -0.100 / -0.072
   * - ``top-route``
     - 60 min (40 in the router, two antenna rounds)
     - 0 router violations, 0 antenna nets
     - see sign-off
     - see sign-off

The tree is built under the trunk from clocks placed on the trunk's own branch and on the
AXI clock port, so that the builder does not buffer the trunk again. Each clock gate's
tree gets buffer stages at its output to meet the free registers, and delay chains line
the top's registers up with the partitions' registers, whose latency is read from the
views (1.947 ns at slow, 0.948 ns at fast). The AXI clock runs through 15 buffers to meet
the core clock's latency, so that every crossing is timed against matching arrivals.
Before global routing, 2,047 ``sg13g2_antennanp`` diodes stand beside the partitions'
pins. Placed at the pins themselves, the legalizer moved some of them 2.7 mm into the
input strip and global routing overflowed by 3,223 edges, so the east pins' diodes start
at the fence's edge.

Sign-off
--------

Placement, grid, routing and antennas pass. The rest fails:

::

    fail lef/pmr_tap: 6 differences from the LEF that the layout was made with: the obstructions on Metal1 ... Metal5 and 1 more
    fail setup/func/slow_1p08V_125C: -2.8075 ns, u_pitch_est/bin_base_q[1] to u_pitch_est/angle[22]; 477 of 7944 endpoints miss, by 292.3 ns in all
    fail hold/func/slow_1p08V_125C: -0.3135 ns, u_tap2/trk_rpt_columns[2] to u_track_loop/g_report[2].columns[2]; 54 miss
    fail hold/shift/*: -0.27 / -0.21 / -0.19 ns, rst_n to u_core_reset/stage_first/D
    fail slew/func/slow_1p08V_125C: 196 pins over, worst u_cfg_bus/cfg_coef_req[1]/D 4.58 ns (at most 2.507)
    fail capacitance: 46 pins over, worst u_cfg_bus/cfg_coef_addr[0]/Q 869 fF (at most 600)
    fail fanout: 9 pins over, load_slew4551/X 17, clkbuf_0_u_cfg_bus/payload_clk/X 16 (at most 8)
    fail port_skew/func/slow/clk: 0.607 ns (at most 0.5)
    fail slew/*/typ: 315 ps (at most 150), 65 of 3573 clock pins

The setup miss is 1.7 ns worse at sign-off than at global route. Its path is a ripple
chain of ``a21oi_1`` and ``inv_1`` cells in the pitch estimator that drive 30 to 45 fF
once routed, and the top's stages estimate wires with the platform's figures, which put
Metal5 at less than half of its extracted capacitance (the partition's routing closure
record). The partition's stages now use capacitance fitted to the extraction for each
corner, and the top's do not yet. The slew and capacitance misses lie on the
configuration bus, whose registers at the fence drive the partitions' pins up to 1.6 mm
away, and no repair runs after the top is routed. The hold misses at the partition
boundary follow from the partition views, which were written from the placed partition
with ideal clocks, and the shift mode's hold on ``rst_n`` is not repaired by the flow.
The lef item fails because the partition was laid out again after the top's floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3,356.64 by 2,097.90 um
   * - Placed cells, area
     - 34,617 cells, 553,140 um2
   * - Signal wire, vias
     - 2,950,708 um, 283,248
   * - Clock latency, skew, slew
     - 3.608 ns, 1.019 ns, 315 ps at the typical corner
   * - Port skew
     - 0.650 ns

Not run: DRC, LVS, the logic checks, power and IR drop of the top, the kit's stricter
antenna deck, and the floorplan checks on the routed database. The next run starts from
the floorplan on the partition's views from its routed database, with the fitted wire
estimates and a repair of the configuration bus and of hold in both modes.

RTL change in the pitch estimator
---------------------------------

The setup miss runs from ``bin_base_q`` through two 12-bit adds in series, the bin's
step ``b + k`` and then the angle update. Each bin's step is now a register of its own,
``angle_step``, loaded with the base at the readout's start and reset to ``k`` with the
base at zero, so it equals ``bin_base_q + k`` in every cycle and the angle update is a
single add. The change costs 96 flops before synthesis merges the copies of the base.
``make function`` passed after it (bench 16 of 16, coverage, mutants 27 of 30 and 18 of
20 at the top), with the same figures as before.

Second pass on the partition's final views
------------------------------------------

The top was laid out again from placement with ``make top-place top-cts top-groute
top-route top-gds`` on 8 threads, timed on the partition's views from its routed
database. Its floorplan was kept from a trial on the partition's abstract from
placement, so the partition's obstructions in the top's database are those of that
abstract, not of the final LEF that ``make`` now names. The causes found on the first
pass were mended as follows:

- The top's stages estimate wires with the capacitance fitted to the partition's
  extraction for each corner, and the TopMetal layers, which the platform leaves at
  zero, with the technology LEF's resistance and capacitance.
- Electrical repair runs with a fifth of each slew and capacitance limit in hand, with
  ``test_mode``'s constant lifted, and again after each timing repair, whose unbuffering
  had undone the fanout repair.
- Each partition output that reaches the top's cells drives a buffer (884 of them),
  since the partition's views give its outputs no slew or capacitance limit and repair
  left the nets behind them alone (``prof_rd_valid`` drove 35 gates over 0.46 pF).
- The tree builder put 1,216 buffers in the blocked column at the die's east edge, and
  their legalization moved logic by up to 250 um. Each is now moved to the centre of its
  loads inside the fence first. Clock nets are split to at most 8 loads within 120 um.
- Hold, setup and electrical repair run again after the antenna diodes and jumpers,
  which had taken fast-corner hold from +0.025 to -0.394 ns.
- ``rst_n`` is timed in functional mode from the clock's edge, so its 4.35 ns bound
  counts only the wire. In the flow both resets are timed as in shift mode, so that the
  hold repair covers that mode.

The tree's delay buffers took the names of the nets they drive, which a netlist cannot
hold, and the first sign-off run could not read the netlist (``Cannot add cell
s_axi_aclk_delay_0``). The GDS step now renames the 18 cells, and the figures below are
from the run on the renamed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (sign-off)
     - Second pass, global route
     - Second pass (sign-off)
   * - Setup, slow (ns)
     - -2.81
     - -0.700
     - -0.963, 65 endpoints
   * - Hold, worst corner (ns)
     - -0.31
     - +0.049
     - met
   * - Slew / capacitance / fanout misses
     - 196 / 46 / 9
     - 0 / 0 / 0
     - 9 / 0 / 0
   * - Clock slew, typical (ps)
     - 315
     - -
     - met (at most 150)
   * - Port skew, clk slow (ns)
     - 0.607
     - -
     - met (at most 0.5)

The detailed route ended with no router violation and no antenna net after two rounds
of antenna repair, in 63 minutes. Sign-off now passes placement, grid, routing,
antennas, parasitics, corners, power, IR drop (0.190% on VSS), clocks (port skew
0.399 ns, clock slew 65 ps at typical), equivalence, the RTL compare and the levels
check, and passes structure and crossings once the register port's constant response
bits and the two reset synchronizers are listed in its configuration. It fails on:

::

    fail setup/func/slow_1p08V_125C: -0.96284 ns (at least 0), u_track_loop/line_open$_DFF_PN0_/Q
    to u_track_loop/sum_zero[25]$_DFF_PN0_/D; 65 of 8078 endpoints miss, by 18.59 ns in all
    fail slew/func/slow_1p08V_125C: 9 pins over; worst u_track_loop/_11082_/A 2.695 ns (at most 2.507)
    fail lef/pmr_tap: 6 differences from the LEF that the layout was made with: the obstructions on Metal1, ...
    fail macro/pmr_tap: 1 faults at the macro's edge: a wire touches its inner Metal3 at (2783.92, 1071.10)
    fail rule/M3.a: 2 of '5.17. M3.a: Min. Metal3 width: 0.2 um.' at (2783.92, 1071.10) in pmr_top
    fail rule/M3.b: 2 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 um.' at (2780.65, 1573.05) in pmr_top
    fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: tap_line.sv:269:
    Assertion failed in pmr_tb.dut.u_u_tap0.u_line.queue_select

The setup misses lie in the tracking loop's three 26-bit sums, whose operands pass the
pick of the tap pair and an AND-OR select before a three-operand add, and in the pitch
estimator's ``value_a`` and ``value_b``. The lef, lvs and DRC faults follow from the
placement abstract in the floorplan, whose Metal3 at the partition's east edge the top's
router took as open. The simulations of the top's netlists start with
random register values, and the checks in the partition's line store fire before the
bench's first reset at cycle 5, since they are not held off until a reset has been seen.

Flat timing of both levels' netlists with every partition copy's parasitics
(``make flat-sta``) agrees with the sign-off run: setup -0.963 ns at slow, hold +0.011 ns
at slow and +0.031 ns at fast, and every path across the partition boundary met. The
scan shift simulation passes through all 40 chains (``make scan-sim``, 68,168 bits
checked). The top's fence holds 64.0% of its free rows at placement against the 58%
target (``make targets``). Not run on this layout: the kit's stricter antenna deck.

With these misses on the pending list, a whole run ends open, with every other class
passed:

::

    SIGNOFF OPEN pmr_top (not signed off): 25 passed; open: gatesim, macros, drc, lvs, slack, electrical
