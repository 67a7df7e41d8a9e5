ECO stage on the routed databases
=================================

``make tap-eco`` and ``make top-eco`` (flow/eco.mk, flow/pmr_tap/eco.tcl,
flow/pmr_top/eco.tcl) repair a routed level in place. Each extracts the layout as sign-off
does (the kit's rules, cut resistance from the technology LEF, capacitance times 1.12
at slow and 0.88 at fast) in a session of its own, reads the SPEF of each corner, and
stops with the database copied unchanged when no corner misses setup or hold and no pin
breaks a slew or capacitance limit. Otherwise it steps violating drivers up one size,
runs electrical repair on what is left and then setup and hold repair, places the new
and resized cells with every other cell locked, destroys the wires of the touched nets,
routes them again incrementally, repeats the antenna rounds, fills and streams the GDS.
``make tap-eco-install`` and ``top-eco-install`` put a routed ECO in the place of its
level's database and keep the routed one beside it.

Off-grid partition pins
-----------------------

The first attempt stopped on ``DRT-1010 Unsupported non-orthogonal wire`` and then
reported 131,385 violations. Every signal pin of ``u_tap0`` and ``u_tap1`` (836 pins)
lay off the top's tracks, and none of ``u_tap2``, ``u_tap3`` or the top's 1,620 ports.
The partition pins are 0.21 um high and centred on the partition's 0.42 um grid, the
top's tracks have a pitch of 0.42 um in y, and the partitions stood 462 + 40 = 502 um
apart, 0.10 um off that pitch for each step: 0, 0.1, 0.2 and 0.3 um off from south to
north. At 0.2 and 0.3 um no track crosses a pin, and the router reached those pins with
short jogs from the pin centre to a track (net3667 of the routed top: ``Metal3 ( 2785440
1695840 ) ( * 1695960 )``). The channels are now 40.32 um, 96 tracks, so that every
partition stands on the top's grid. With that floorplan no pin of any partition is off
the tracks, and the die is unchanged (3,356.64 by 2,097.90 um).

The slant itself did not return on the routed top of ``00b1425``: the router read the
database back cleanly, two ECOs with antenna rounds gave no DRT-1010, and a probe that
freed and routed again 40 nets on those pins gave none. Its source was not shown.

Results on the layouts of ``00b1425``
-------------------------------------

With the constraints of that commit:

.. list-table::
   :header-rows: 1

   * - ``top-eco``
     - Before
     - After
   * - setup, slow: WNS, TNS (ns)
     - -0.153, -0.260
     - +0.101, 0
   * - hold, slow and fast (ns)
     - +0.107, +0.039
     - +0.105, +0.050
   * - slew and capacitance violations
     - 0, 1
     - 0, 0
   * - router DRC violations
     - 0
     - 0
   * - cells added
     -
     - 17 (14 hold buffers, 3 diodes)

The register on the 308.6 fF pin went up one size and three gates were sized up for
setup. Sign-off on that output passed setup (+0.101 ns), hold (+0.036 ns), placement,
macros, grid, routing and DRC. The partition, with nothing to repair, was copied byte
for byte in about 2.5 minutes; with its clock tightened to 8.55 ns as a bad input, the
stage repaired setup from -0.069 to +0.087 ns with 3 cells and routed clean.

Closing run
-----------

In the closing run (runs/closing_run.rst) the partition came out of routing with setup
+0.172 ns, hold +0.049 ns and 10 pins over the 0.87 ns transition limit. ``tap-eco``
mended three of them and left seven:

::

    setup WNS slow (ns)             0.172      0.133
    hold WNS fast (ns)              0.049      0.062
    slew violations                    10          7
    router DRC violations               0          0
    cells added                                    7

Sign-off then found 44 clock nets open and 79 minimum-area markers on Metal3 to Metal5,
which the router had not reported:

::

    fail opens: 44 of 23056 signal nets open: clknet_2_3_0_clk (u_ctrl/u_gate_pending/u_gate/CLK
        on Metal1 at 2562.698 368.440 um does not reach clkload1/A), delaynet_29_clk ...
    fail rule/M3.d: 32 of 'Min. Metal3 area (um2) = 0.144' ...

Every open net carries the clock tree's double-width rule. The same failure had ended an
earlier round on a partition with 707 slew misses, where a second round then stopped the
router with a segmentation fault after "pin not visited" on 22 clock nets. The partition
was put back to its routed database, kept by the install step, and its views were
written again from it. A change that destroys and routes again every net with a
non-default rule is in the script and has not been run.

Both ECO stages are now part of ``make signoff`` (``bc406b3``). Each reads its level on
its own extraction first and leaves the database and GDS unchanged when nothing
violates. On the partitions of ``9595cbc`` and of the release run the partition's stage
found nothing to repair (runs/release_run_616211c.rst), so the clock nets are not touched. A
partition that does violate would still meet the open fault above.

Not checked: ``top-eco`` under the current constraints (a stress run with 1,299 cells
and 2,667 nets on the old top was stopped while routing), and power, IR drop and LVS on
any ECO output.

First partition repair in ``make signoff``
------------------------------------------

The partition with its port diodes in fixed sites (runs/antenna_strict.rst, "Port
diodes beside the pins") came out of routing with setup +0.024 ns and six pins over the
transition limit on the ECO's extraction. In ``make signoff`` (14:05, working build
folder) ``tap-eco`` sized two drivers and routed again 349 nets, those it touched and
every net with a non-default rule, and the install step put its layout in place of the
routed one::

                                   before      after
    setup WNS slow (ns)             0.024      0.321
    hold WNS slow (ns)              0.239      0.295
    hold WNS fast (ns)              0.045      0.085
    slew violations                     6          0
    router DRC violations               0          0
    cells added                                    5

The sign-off command then read the repaired partition with setup +0.321 ns, hold
+0.077 ns at fast, worst transition 0.826 ns, and its routing, LVS, DRC, IR drop and
power classes passed, so the open clock nets of the closing run did not return. Its
verdict was SIGNOFF FAIL on the record class alone, since that run was made without
recording and its figures differ from runs/signoff.csv (setup 0.321 against 0.089 ns).
The top's ECO on the top built on this partition found nothing to repair (setup
+0.574 ns, hold +0.045 ns at fast on its extraction).

Both stages repairing in the release run
----------------------------------------

In the release run of release 1.1 (runs/release_run_6f8edb4.rst, ``make signoff`` from an empty
build folder at ``6f8edb4``) both ECO stages repaired and routed:

- the partition's, exactly as above (six pins over the transition limit, two drivers
  sized, five cells added, setup +0.024 to +0.321 ns);
- the top's, on a top routed afresh on that partition: hold misses at both corners (51
  endpoints, worst -0.064 ns at fast, the scan input of ``u_axi_regs/transfer_addr[6]``
  from ``u_out_merge/pix_out_data[113]``) and three pins at 0.88 ns on the net of
  ``u_tap1``'s ``trk_rpt_columns[10]``. It buffered that partition output at the fence,
  inserted 47 hold buffers, routed 96 nets again with one round of antenna repair, and
  ended with hold +0.199 ns at slow and +0.059 ns at fast, no pin over a limit, no
  router violation (49 cells added, 17 minutes).

The sign-off command then read the repaired layouts with SIGNOFF PASS at both levels
(top hold +0.060 ns at fast). The top built on the same partition in the working build
had routed with hold +0.045 ns at fast and needed no repair: the top's detailed route is
not repeatable from build to build, and its ECO takes up the difference.

Repair to targets
-----------------

Both ECO stages repaired only violations, so a route that came out a few picoseconds
different decided whether the stage ran and what it left: hold at fast ended at
+0.0076 ns in release 1.0 and +0.060 ns in release 1.1, and the top's worst transition
lay 3 to 15 ps under its limit. Each stage now runs when any endpoint has less than
0.05 ns of hold slack at either corner, or any pin a transition over nine tenths of its
limit, and repairs to those targets (``ECO_HOLD_TARGET`` and ``ECO_SLEW_TARGET`` in
flow/eco.mk, read against the limits of the level's constraints). Its table counts the
endpoints under the hold target and the pins over the transition target beside the
violations. The sign-off limits stay as they were.

Both stages were run on release 1.1's routed databases before their ECOs (the top's
``routed.odb`` and the partition's ``6_routed.odb`` of that run), each into a folder of
its own, with 4 threads::

    top                        before      after
    hold WNS slow (ns)         -0.040      0.199
    hold WNS fast (ns)         -0.064      0.059
    hold below target              51          0
    slew violations                 3          0
    slew over target               36          0
    cells added                                64

    partition                  before      after
    setup WNS slow (ns)         0.024      0.324
    hold WNS fast (ns)          0.045      0.085
    hold below target               1          0
    slew violations                 6          0
    slew over target               12          0
    cells added                                 7

The margins cost 15 cells at the top and 2 in the partition against the release's own
ECOs (49 and 5), and neither stage left a router violation. At the top the 36 pins over
target lay on nets that partitions drive, and were mended by 16 buffers at the fence
(no own driver was over its target). The 51 hold endpoints took 47 buffers as before,
and one antenna diode followed. The ECOs' extraction is the one that sign-off makes, but
these two layouts were not taken through sign-off.

In release 1.2's run (runs/release_run_f0c045e.rst) both stages repaired to the targets on new
layouts. The partition's ECO took hold at fast from 0.050 to 0.082 ns with three cells,
and left two of four pins over the transition target (0.80 ns under a nor3_2 that has
no stronger size). The top's ECO took setup from -0.134 to +0.208 ns and hold at fast
from -0.102 to +0.050 ns, 21 endpoints under the target before and one at 0.050 ns
after, with 25 cells, and left four of nine pins over the transition target: two
outputs of ``u_tap0`` and the fence buffers they drive, whose slope the top cannot
change. Sign-off then read hold +0.082 ns and +0.054 ns at fast.

Fence buffers held beside the partitions' pins
----------------------------------------------

In release 1.6's run (runs/release_run_c50380d.rst) the top's ECO buffered six partition
outputs at the fence, as above, and then three of the same nets again, since a net
keeps its routed parasitics until it is routed again and still read as a violator. The
fence is full beside the partitions' east pins, and the legalizer moved the buffers 75
to 160 um from the spots they were given: ``u_tap2``'s buffer behind
``trk_rpt_sad_plus[1]`` went 83 um north and 18 um east of its spot, about 165 um from
the partition's pin. Sign-off then failed on that net alone::

    FAIL  electrical   17 of 19 items passed, 90 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst eco_partition_buffer_015839/A 0.8804 ns (at most 0.87), u_tap2/trk_rpt_sad_plus[1] 0.8804 ns (at most 0.87)

The partition drives that output from an ``sg13g2_buf_1`` that its placement put 292 um
from the pin, so the top's share of the wire decides the slope. The ECO now places each
such buffer ``FIRM`` on the free site nearest its spot, within 20 um, and leaves the
cells under it free to move during legalization, and a net that already has its buffer
is not buffered again (commit ``4631cc3``). Two trials on the same routed top showed
what else was needed:

- With every cell free to move, a register of ``u_track_loop`` that takes
  ``u_tap2``'s ``trk_rpt_sad_zero[16]`` moved 104 um, and that output rose to 1.02 ns.
  Cells on a net that a partition drives or reads now stay, and a site that only such
  cells could free is not taken.
- The cells that made way left one global-route tile over capacity, and the detailed
  route after the ECO's antenna repair stopped on ``DRT-0352`` (input route guides are
  congested). The ECO's antenna repair now runs with ``-allow_congestion``, as the
  routing stage's does.

With both, three of the six buffers were held beside their pins and the three behind
``u_tap2``'s outputs had no such site and were left to the legalizer. The ECO's own
figures on the release run's routed top, 6 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - ECO at ``73966b0``
     - ECO at ``4631cc3``
   * - setup, slow (ns)
     - +0.469
     - +0.464
     - +0.464
   * - hold, fast (ns)
     - -0.132
     - +0.048
     - +0.048
   * - endpoints under the hold target
     - 32
     - 1
     - 1
   * - pins over the transition limit
     - 3
     - 2
     - 0
   * - pins over the transition target
     - 18
     - 9
     - 4
   * - cells added
     -
     - 43
     - 39

The four pins over the target are ``u_tap2``'s ``trk_rpt_sad_plus[1]`` and
``trk_rpt_sad_plus[3]`` and their buffers, at 0.83 ns, whose buffers the legalizer put 90
and 160 um from their spots. Four cells made way for the held buffers and moved 51 to
74 um (from the routed top to the ECO's, by location): three buffers of the top's logic
and ``clkbuf_4_2__f_u_track_loop/g_report[3].clk_report``, a clock buffer of the
tracking loop's report registers, 66 um, since the ECO keeps only cells on a
partition's nets in place. Sign-off's clock checks and the clock report of ``make
targets`` pass on the result.
