pmr_tap routing closure
=======================

The first sign-off run of the partition stopped on its east pins, where the detailed
router left 637 markers and 296 shorts. This record follows the partition from the new
pin plan to a routed layout that the sign-off command passes in every class but
electrical and slack. Each run below is ``make tap-gds tap-abstract-final`` on 8 threads
from synthesis, followed by ``signoff run signoff/pmr_tap.toml -j 8``.

Pin band
--------

The 391 east pins stood two to a track of Metal3 and Metal5 over 90 um. They now stand
one to a track, alternating between the two layers, over 166 um (4.20 to 169.68 um), so
that each layer has a pin on every second track. The highest pin of partition 0 lies
61.6 um above the keep-out's south edge but 112.3 um west of it, in the strip that the
top keeps free of cells. With the band relaxed, the global route's layer adjustments
went back to 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, and the global route step now
repairs slew, capacitance, setup and hold with incremental routes after each repair, and
repairs antennas before the detailed router starts.

::

    [INFO FLW-0904] pins: 27 on the west edge, east pins up to 170.10 um
    Total           556130        203410           36.58%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 6410.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0920] antenna: 1 rounds of repair after detailed routing

The detailed route ran to zero in 20 min 33 s, against 674 violations when it was stopped
after 23 min 38 s on the old band. The clock tree builder also gained sink clustering and
buffers at its branch points (``-sink_clustering_enable``,
``-branching_point_buffers_distance 20``): without them, four root buffers of the gated
trees drove 16 cluster buffers each, over Liberty's fanout limit of 8.

First whole run
---------------

The first whole run on the new layout passed routing, DRC, LVS, antennas, the grid, IR
drop, setup (+0.163 ns) and hold (+0.022 ns at the fast corner), and the logic checks
(gatesim, equivalence, RTL against netlist). Three classes stayed open:

::

    fail unread_input: 4 unread inputs ...: trk_msg_position[0], ... trk_msg_position[3]
    fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset.stage_first (clk)
    fail slew/func/slow_1p08V_125C: 23 pins over; worst u_resample/g_lane[0].u_lane/u_gate/u_gate/GATE 3.085 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 26 pins over; worst cfg_coef_rdata[26]$_DFF_PN0_/Q 465.2 fF (at most 300)
    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...

The partition reads only bit 4 of the 32-line position, and its reset enters its own
synchronizer, so both are now listed in ``signoff/pmr_tap.toml`` with their reasons. The
port buffers go in before global placement and the scan chains after it, so each chain
ended on a flop at its ``scan_out`` pin. The stitching now ends every chain on a buffer
at its port.

The slew and capacitance misses were long nets that every repair before routing had
judged short of the limits. A fit of the extracted capacitance against routed length per
layer (``scripts/fit_layer_rc.py``, 6,327 nets over 50 um, median error 10.5%) gave
0.143, 0.173, 0.155 and 0.200 fF/um on Metal2 to Metal5, against the platform's 0.169,
0.183, 0.166 and 0.086. Metal5 carries the long east-west nets, and the platform puts it
at less than half its extracted value. The sign-off command also reads the slow corner
with 12% more capacitance than the typical extraction and the fast corner with 12% less,
and the platform's cut resistance is a tenth of the technology LEF's 20 ohm.

ECO on extracted wires
----------------------

An ECO stage, since taken out of the flow, read the routed database with its extraction, ran
``repair_design``, legalized only the new and resized cells and routed the touched nets
again. It mended the slew and capacitance misses (13 buffers, 19 cells resized), but
sign-off then found 55 clock nets open and 95 minimum-area markers on them, although the
router reported no violation:

::

    fail opens: 55 of 22152 signal nets open: clknet_2_3_0_clk (u_ctrl/u_gate_pending/u_gate/CLK
    on Metal1 at 2583.818 368.440 um does not reach clkload1/A), ...
    fail rules/Min_Area/Metal5: 38 in .../routing/violations.txt: clknet_0_clknet_band_6 ...

None of those nets had a cell moved, and the router had rerouted them with their
non-default rule of double width and spacing. On the layout of the last run below, the
same stage changed two cells and rerouted four nets, and sign-off again found 48 clock
nets open, ``clk`` itself among them, with a hold miss of -0.086 ns at the slow corner
that the broken tree caused. The cause was not found, so the stage was taken out of the
flow, and the repairs moved ahead of routing instead.

Fitted estimates
----------------

With the fitted capacitance for every stage (``flow/common/layer_rc.tcl``), the global
route's repair found 21 slew and 32 capacitance misses that it had not seen before and
mended them, and the ECO stage found no net to change. Sign-off passed every class but
two:

::

    fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_output/pix_out_data[5]$_DFF_PN0_/Q 322.7 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -0.093388 ns (at least 0), u_sad/sum[2]$_DFF_PN0_/Q to u_sad/sum[18]$_DFF_PN0_/D; 5 of 5265 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.016183 ns (at least 0), u_resample/g_lane[1].u_lane/pixel[3]$_DFF_PN0_/Q
    to u_line/u_bank_odd/g_line.u_macro/A_DIN[3]; 2 of 5263 endpoints miss

The estimates were fitted to the typical extraction, so the slow corner's extra 12% of
capacitance was still unseen: the six capacitance misses lie between 300 and 323 fF, and
the global route step read setup at +0.144 ns. The layer file now gives each corner its
own capacitance and the LEF's cut resistance, and the partition was built again.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Setup (ns)
     - Hold, fast (ns)
     - Slew / capacitance misses
     - Sign-off classes failing
   * - Two pins a track (first sign-off record)
     - 637
     - +0.123
     - -0.014
     - 26 / 36
     - routing, drc, lvs, antenna, slack, electrical
   * - One pin a track
     - 0
     - +0.163
     - +0.022
     - 23 / 26, 8 port buffers
     - electrical, structure, crossings
   * - ECO on extracted wires
     - 0 (55 clock nets open in sign-off)
     - -
     - -0.009
     - 0 / 5
     - routing, lvs, parasitics, slack, electrical
   * - Fitted typical estimates
     - 0
     - -0.093
     - -0.016
     - 0 / 6
     - slack, electrical
   * - Estimates per corner, delay cells at SRAM inputs
     - 0
     - +0.440
     - +0.011 (worst of every corner and mode)
     - 0 / 0
     - none

Estimates per corner
--------------------

The layer file now gives each corner its own capacitance (the typical fit times 1.12 at
slow and 0.88 at fast) and the LEF's cut resistance, and the clock clusters were held to
a diameter of 50 um. The global route step also puts a delay cell
(``sg13g2_dlygate4sd3_1``) at each SRAM input pin that its estimates read within 0.25 ns
of a hold miss and more than 2 ns from a setup miss, since sign-off had read the banks'
``A_DIN`` short of hold where the estimates saw more than 0.1 ns of slack. Its first run
stopped with a segmentation fault in ``insert_buffer``, which crashes without
``-buffer_name`` and ``-net_name``. With both given:

::

    worst slack max -0.487   (first global route, before repair)
    [INFO FLW-0916] global route: 118 SRAM inputs behind a delay cell for hold
    worst slack max 0.109
    worst slack min 0.056
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0920] antenna: 2 rounds of repair after detailed routing

The whole flow from synthesis to the three timing views took 45 minutes on 8 threads,
35 of them in the detailed router with its two antenna rounds. The sign-off run passed
every class. Its first pass failed only on three rows of the pending list under which
nothing failed any more (slack, electrical and record), and the run after their removal
is the partition's record in ``runs/signoff.csv``:

::

    figures: ... cell_area_um2=3.6396e+05 wire_length_um=1.4886e+06 power_mw=31.638
    period_ns=8.695 setup_slack_ns=0.43955 hold_slack_ns=0.010515 timed_endpoints=15949

The partition's mutant check passed in this run at 26 of 30 and 18 of 20, with the two
bench runs that were added for its survivors (``readout_lead`` and ``spacing``).
