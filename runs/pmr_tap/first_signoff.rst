pmr_tap first sign-off run
==========================

The first sign-off run of the routed partition read the database and GDS that ``make
tap-gds`` writes (``build/pmr_tap/final.odb`` and ``final.gds``) and the synthesized
netlist ``build/pmr_tap/synth.v``. The layout is the one described in the routing
record: the detailed router was stopped after its third iteration with 674 violations,
and no antenna repair ran after it. The runs were

::

    signoff run signoff/pmr_tap.toml --out build/signoff/pmr_tap -j 5 \
        --only lock,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
    signoff run signoff/pmr_tap.toml --out build/signoff/pmr_tap_power -j 2 --only power,ir
    signoff run signoff/pmr_tap.toml --out build/signoff/pmr_tap_decks -j 3 --only drc,lvs

The first run took 94 s and ended in ``SIGNOFF FAIL``. Constraints, exceptions and the
SDC pass. Routing, antennas, slack and electrical fail, and stay open only because the
pending list still carries their rows from before routing. Placement, macros, grid,
corners, parasitics, clocks, power and ir pass on the layout itself (power and ir in a
second run of 148 s), and fail only because their pending rows no longer cover any
failure and must be removed:

::

    FAIL  placement    3 of 4 items passed, 5 s
            fail pending/*: nothing fails under the pending row pmr_tap:placement: remove the row
    SIGNOFF FAIL pmr_tap (not signed off): 3 passed; failed: placement, macros, grid, corners,
    parasitics, clocks; open: routing, antenna, slack, electrical; not applicable: lock

Failing checks
--------------

routing
~~~~~~~

::

    fail rules/Short/Metal5: 175 in build/signoff/pmr_tap/routing/violations.txt: cfg_coef_addr[1]
    and cfg_coef_addr[3] at 2762.540 65.520 um, ...
    fail rules/Short/Metal4: 158 ... cfg_coef_addr[5] and cfg_coef_req at 2760.000 65.520 um, ...
    fail shorts: 296 shorts: VSS to u_profile/_0245_ on Metal2 at 2284.335 283.500 um, ...

The router's checker finds 637 markers (Metal2 to Metal5 spacing and shorts), and the
trace finds 296 shorts. Nearly all lie within 65 um of the east edge and below 100 um:
the detailed router was stopped with the pin band unresolved, and the few elsewhere are
its unfinished repairs. The fix is in the pin plan. The 391 east pins sit two to each
track of Metal3 and Metal5 over 90 um, which leaves no room to step down to the
vertical layers beside them. A taller band, a third pin layer or fewer pins at the
partition's edge (registering and then muxing the line reports) is needed, after which
the router must run to zero violations.

drc
~~~

::

    OPEN  drc          3 of 7 items passed, 741 s
            fail rule/M2.b: 20 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (1681.59, 100.09) ...
            fail rule/M3.b: 32 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 um.' at (0.83, 220.70) ...
            fail rule/M4.b: 78 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.' at (2736.63, 41.35) ...
            fail rule/M5.b: 14 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.' at (2737.10, 79.69) ...

The kit's deck finds 144 spacing markers on Metal2 to Metal5 and nothing in the front
end, the wells or the extra rules. The Metal4 and Metal5 markers are the router's, in
front of the east pins. The Metal3 markers at x = 0.83 um lie at the west pixel pins,
which sit on every second track of Metal3 at the die edge, where the router left ten of
its markers too. Both follow the routing fix, and the west pins may need the pin
shapes kept a full space from the wires that leave them.

lvs
~~~

::

    OPEN  lvs          11 of 12 items passed, 354 s
            fail shorts: 37 shorts: VSS [_109_/VSS (900.48, 179.55)] with u_profile/_0245_
            [u_profile/_1544_/Y (2284.32, 281.61)], net1171 [cfg_coef_rdata[23]$_DFF_PN0_/Q
            (2742.48, 100.17)] with net3417 [cfg_coef_rdata[23]$_DFF_PN0_/SCE (2742.48, 100.17)], ...

The GDS matches the database, and the extracted netlist shows the router's shorts as 37
merged nets, mostly at the east pins. Opens, ports and devices pass. The fix is the
routing fix above.

antenna
~~~~~~~

::

    fail nets: 133 nets break an antenna rule: _022_ on Metal3 at cfg_coef_rdata[2]$_DFF_PN0_/D
    (ratio 399.20, at most 200.00), net1169 on Metal3 at u_line/window_value[7]$_DFF_PN0_/SCD
    (ratio 727.70, at most 200.00), ...

The antenna repair rounds after detailed routing (``flow/pmr_tap/antenna.tcl``) were
skipped for this layout, and the global route step that replaced the flow's own does no
antenna repair either. The fix is to run the rounds, which the committed flow does.

slack
~~~~~

::

    fail hold/func/fast_1p32V_m40C: -0.013708 ns (at least 0),
    u_resample/g_lane[1].u_lane/pixel[11]$_DFF_PN0_/Q to u_line/u_bank_odd/g_line.u_macro/A_DIN[11]
    fail hold/shift/fast_1p32V_m40C: -0.068835 ns (at least 0), rst_n to u_reset/stage_first$_DFF_P_/D;
    2 of 5264 endpoints miss

Setup is met everywhere (+0.123 ns at the slow corner in functional mode). Three hold
misses remain. The SRAM data input misses by 14 ps at the fast corner because the odd
line bank's clock branch arrives later than the registers' mean and the flow's hold
margin of 0.05 ns was spent against estimated wires. The reset input misses by 35 to
69 ps in shift mode, where ``rst_n`` is a clocked input: the flow repairs hold in
functional mode only, where that input has no hold check. The fixes are a hold margin
of about 0.08 ns and a hold repair with the shift mode's constraints loaded, both
after the tree.

electrical
~~~~~~~~~~

::

    fail slew/func/slow_1p08V_125C: 26 pins over; worst u_resample/g_lane[0].u_lane/u_gate/u_gate/GATE
    4.08 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 36 pins over; worst output1182/X 458.2 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 8 pins over; worst clkbuf_0_u_profile/clk_stream/X 64 (at most 8),
    clkbuf_0_clk_coefficient/X 16 (at most 8)

Slew and capacitance misses come from the routed wires, which no repair saw: the
stand-in global route step does no ``repair_design``. The same nets give the worst
setup path, from ``u_resample/u_order/valid_stage[8]`` to the lanes' clock gate enables
(+0.123 ns). The fix is ``repair_design`` and an incremental global route in that step.
The fanout misses are on eight clock buffers at the roots of the trees behind the
clock gates and in the widest register band. Without ``-sink_clustering_enable`` the
tree builder holds only the leaves to a fanout of 8. The fix is to enable clustering
with the bands in place, or to split those roots after the tree.

pending rows
~~~~~~~~~~~~

The rows ``pmr_tap:placement``, ``macros``, ``grid``, ``corners``, ``parasitics``,
``clocks``, ``power`` and ``ir`` of the pending list must go, and the rows of routing, antenna, slack and
electrical need their reasons rewritten to the causes above.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func
     - slow_1p08V_125C
     - +0.123
     - +0.034
   * - func
     - typ_1p20V_25C
     - +2.303
     - +0.021
   * - func
     - fast_1p32V_m40C
     - +3.024
     - -0.014
   * - shift
     - slow_1p08V_125C
     - +12.907
     - -0.035
   * - shift
     - typ_1p20V_25C
     - +15.782
     - -0.052
   * - shift
     - fast_1p32V_m40C
     - +17.388
     - -0.069

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,764.8 by 462.0 um
   * - Cell area, placed cells
     - 355,606 um2, 21,596 cells
   * - Utilization of the core, macros included
     - 69.5%
   * - Signal wire length
     - 1,503,337 um (Metal2 357,418, Metal3 656,850, Metal4 156,540, Metal5 332,529)
   * - Vias
     - 149,151
   * - Router violations
     - 637
   * - Clock latency, skew, slew
     - 2.155 ns at the slow corner, 0.407 ns, 93 ps
   * - Port skew
     - 0.272 ns
   * - DRC markers
     - 144 (M2.b 20, M3.b 32, M4.b 78, M5.b 14)
   * - Power on the workload
     - 31.7 mW (clock 11.3, macros 8.9, leakage 0.006)
   * - IR drop, static, fed at the TopMetal1 pins
     - 1.64 mV, 0.14% (limit 2%)

Not run
-------

The logic checks (gatesim, equiv, rtl, structure, crossings), size, the function group
and the project group were left out of this first pass, and design, bench and mutants
belong to the top's runs. The partition's ``signoff/pmr_tap.toml`` needed no change of
its ``[files]``. The density rules were not checked. The views that ``make tap-abstract-final``
writes (``pmr_tap.lef``, ``pmr_tap_fast.lib`` and ``pmr_tap_slow.lib``, one corner a
session) come from this same unfinished layout.
