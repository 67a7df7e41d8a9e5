Release run (release 1.2)
=========================

``make signoff`` was started at 05:33 UTC on 2026-12-25 in a clean clone at commit
``f77b58e`` with an empty build folder, beside the limits' lock, with the partition at
10 threads and the top at 12::

    make signoff TOP_CPUS=0-11 TOP_THREADS=12 TOP_ROUTE_CPUS=0-11 TOP_ROUTE_THREADS=12 \
        FLOW_CORES=10 JOBS=8

It ended at 08:46 (3 hours 13 minutes). Every build step passed, both levels gave SIGNOFF
PASS, and every own check passed, the strict antenna deck included. The last step, which
writes the integration notes with the run's figures, failed::

    integration-notes: FAIL, a scan flip-flop is on no chain

The notes generator counted every flip-flop with a scan input as a chain member, and the
spare flip-flops (24 a partition, 40 at the top) are on no chain by design. Commit
``f0c045e`` counts them apart and names them in the notes' test section. In the same
clone, brought to ``f0c045e``, ``make handoff-notes`` then wrote the notes from the same
views and checked them::

    integration-notes: 14 blocks of .../build/handoff/integration.rst written from the views of make handoff at f77b58e
    integration-check: PASS, every figure of 14 blocks equals the views of make handoff at f77b58e

Between ``f77b58e`` and ``f0c045e`` the build changed only in the notes generator, the
routed pictures' script and make rules, and comments in the spare-cell check scripts
(``git diff f77b58e f0c045e``), none of which a layout or view is made from. ``make signoff`` was not run
again in one piece at ``f0c045e``, since both ECO stages would run again on the installed
layouts. ``f0c045e`` is release 1.2.

The top was built a second time from empty on this run's partition views, side by side
with this run, and gave the same GDS (below).

Partition
---------

Synthesis to the end of global route took from 05:33 to 06:04, the detailed route ended
at 06:25 and the GDS was written at 06:27. The detailed router's violations after each
pass::

    4459 1206 1094 27 13 12 12 2 2, then 1 to 4 for 22 passes, 0 after the 32nd
    antenna round (13 nets): 420 10 8 1 1 0

The ECO stage (06:27 to 06:35) found one hold endpoint under the 0.05 ns target at fast
and four pins over nine tenths of the transition limit on its own extraction. It
changed four cells (three of them new), routed again 351 nets (those it touched and
every net with a non-default rule), and the install step put its layout in place of the
routed one::

                                   before      after
    setup WNS slow (ns)             0.418      0.410
    setup WNS fast (ns)             2.686      2.670
    hold WNS slow (ns)              0.249      0.268
    hold WNS fast (ns)              0.050      0.082
    hold below target                   1          0
    slew violations                     0          0
    slew over target                    4          2
    capacitance violations              0          0
    router DRC violations               0          0
    cells added                                    3

    ECO routed

The routed partition and its ECO repeat those of the candidate run at ``518bf1d``
(runs/candidate_run_518bf1d.rst) and of the ECO fix's trial on it, figure for figure.
Two pins stay at 0.80 ns against the 0.78 ns target, under a nor3_2 that has no stronger
size. The three timing views (one corner a session) were written from the repaired
layout at 06:36. ``make signoff-tap`` (08:07 to 08:18)::

    PASS  drc          3 of 3 items passed, 647 s
    SIGNOFF PASS pmr_tap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.410 ns at slow (SRAM ``u_line/u_bank_even`` ``B_DOUT[6]`` to
``u_line/capture[2]``), hold +0.082 ns at fast (shift mode, ``u_resample`` lane 1's
``coef_word[30]`` to the scan input of ``u_resample/u_input/window[52]``), no pin over a
limit (least transition slack 0.050 ns at the SRAM pin ``u_profile`` ``A_DIN[15]``
against its 0.595 ns limit), clock transition 121 ps at typical against 150,
387,282 um2 of cells (4,616 um2 of them spare), 1,552,601 um of wire, 32.5 mW at the
workload, static IR drop 0.135% (VDD) and 0.102% (VSS).

Top
---

Synthesis, floorplan, placement and the tree took from 06:36 to 06:49, global route
ended at 07:08, the detailed route at 07:41, and the two rounds of antenna repair and the
merged GDS at 07:55. The flow's own estimates at each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - placement
     - +0.465
     - not repaired
     - not repaired
   * - clock tree
     - +0.182
     - +0.149
     - +0.031
   * - gated trees balanced
     - -0.651
     - -0.390
     - -0.233
   * - end of global route (no overflow)
     - -0.134
     - -0.067
     - -0.061
   * - routed (flow's extraction)
     - -0.238
     - +0.037
     - -0.056

From the balancing of the gated trees on, every stage reads worse than in release 1.1
(balanced -0.542 ns, routed +0.679, +0.212 and +0.014 ns). The spare cells are the main change at the top. At sign-off its own
``clk`` registers spread over 0.503 ns at slow against 0.469 ns in release 1.1, and
the 40 spare flip-flops arrive at 3.159 ns on average against 3.153 ns for the other
own registers, so they do not pull the tree's mean. The worst path at the end of global
route runs from ``u_pitch_est/weight[30]`` to
``u_pitch_est/g_part[3].u_accumulator/back[37]`` (-0.134 ns). Its launch clock, on the
pitch estimator's datapath tree, arrives 0.40 ns after its capture clock on the sums
tree, as on release 1.1's worst path at that stage (``weight_column[3]`` to ``back[36]``,
+0.202 ns). The data path takes 7.98 ns from the clock pin against 7.59 ns then. Why
the pitch estimator's logic came out 0.39 ns slower was not traced. The
detailed router's violations after each pass::

    14618 9871 9147 410 147 5 5 0
    antenna round 1 (112 nets): 1938 404 305 9 1 1 0
    antenna round 2 (5 nets): 260 74 34 0

The ECO stage (07:55 to 08:07) read the routed top on sign-off's parasitics. It found a
setup miss of -0.134 ns at slow (``u_track_loop/close_stage[17]`` to
``u_track_loop/phase_b1[9]``), 21 hold endpoints under the target, the worst -0.102 ns at
fast, and nine pins over nine tenths of the transition limit. It buffered four partition
outputs at the fence, repaired setup and hold with 27 new, resized or moved cells, and
routed 56 nets again with one round of antenna repair::

                                   before      after
    setup WNS slow (ns)            -0.134      0.208
    setup TNS slow (ns)            -0.234      0.000
    setup WNS fast (ns)             2.805      2.805
    hold WNS slow (ns)             -0.103      0.181
    hold TNS slow (ns)             -0.103      0.000
    hold WNS fast (ns)             -0.102      0.050
    hold TNS fast (ns)             -0.733      0.000
    hold below target                  21          1
    slew violations                     0          0
    slew over target                    9          4
    capacitance violations              0          0
    router DRC violations               0          0
    cells added                                   25

    ECO routed

This is the first release whose top needed its ECO for setup. Four pins stay over the
0.78 ns target and within the limit: ``u_tap0``'s outputs ``trk_rpt_sad_plus[3]`` (0.83 ns)
and ``trk_rpt_sad_plus[0]`` (0.80 ns), and the fence buffers that they drive. The slope
comes from the partition's output driver and its wire to the fence, which the top's ECO
cannot change. ``make signoff-top`` (08:18 to 08:36, beside the own checks)::

    PASS  drc          3 of 3 items passed, 1076 s
    SIGNOFF PASS pmr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.208 ns at slow (``u_track_loop/close_stage[17]`` to
``u_track_loop/phase_b1[9]``), hold +0.054 ns at fast and +0.234 ns at slow
(``s_axi_araddr[5]`` to ``u_axi_regs/transfer_addr[5]``), no pin over a limit (worst
transition 0.833 ns at ``eco_partition_buffer_216271/A`` against 0.87; clock transition
52 ps at typical against 150), static IR drop 0.176% on VSS and 0.116% on VDD,
591,538 um2 of cells (7,693 um2 of them spare), 2,675,242 um of wire and 149.8 mW at the
workload. runs/signoff.csv holds both levels' figures of this run.

Second top build
----------------

A second clone at ``f77b58e`` took this run's partition folders (``tap_pnr`` and
``pmr_tap``, copied once the partition's views were written), had every committed file
dated back so that make took them as built, and ran ``make top-gds top-eco
top-eco-install`` with the same thread counts, on cores 3 to 14, from 06:36 to 08:07.
``make repeat-check REPEAT_WITH=... REPEAT_LEVEL=pmr_top`` in the release clone::

    top_synth/pmr_top.v                  6358440884818635 6358440884818635 same
    top_floorplan/floorplan.def          60c55eb6c57c2659 60c55eb6c57c2659 same
    top_place/placed.def                 f82ab3525c6cd9a5 f82ab3525c6cd9a5 same
    top_cts/cts.odb                      75d1b2eddb79a5f2 75d1b2eddb79a5f2 same
    top_route/repaired.odb               7cff78f04967777e fd318740862a41b4 DIFFERS
    top_route/global_route.odb           5e3ff3929099cc28 5e3ff3929099cc28 same
    top_route/route.odb                  7e2ce7deb5264546 7e2ce7deb5264546 same
    pmr_top/final.gds                    fa25b190d1cbe68f fa25b190d1cbe68f same
    pmr_top_eco/finish/final.def         00813845c0b572b9 00813845c0b572b9 same
    compare_builds: databases that differ in bytes alone: top_route/repaired.odb
    compare_builds: every stage the same

(Lines shortened; every stage of the script's list was the same apart from
``repaired.odb``.) The routed GDS before the ECO (``pmr_top/routed.gds``) and both
ECO databases were equal too. Global route's intermediate ``repaired.odb`` differs in
bytes alone, as in runs/pmr_top/repeatability.rst; the database after it is equal.

Own checks
----------

- ``make scan-sim``: pass, 40 chains, 2,068 cycles, 69,083 bits at the top; 8 chains,
  1,344 cycles, 8,263 bits in the partition. The 64 spare flip-flops are on no chain.
- ``make four-state``: PASS, 23,066 cycles, 24 register reads, 0 errors.
- ``make sky130-bench``: PASS, the twelve runs identical cycle for cycle.
- ``make flat-sta``: PASS in both modes at slow and fast (setup +0.208 ns, hold
  +0.054 ns at fast).
- ``make targets``: every check passed. The fenced logic is at 58.0% of its free rows at
  the floorplan and 63.7% placed (64.7% with the spares). The partition's function
  cells fill 60.0% of its free rows after placement, 60.8% with the spares. The worst
  clock offset against the partitions' registers is 0.301 ns (own ``clk`` registers,
  slow) against 0.5 ns, and the deliberately delayed gated tree 0.530 ns against 1.0 ns.
- ``make spare-check``: 24 groups in the partition, 1.21% of its function cells' area,
  every function cell within 168.7 um of a group; 40 at the top, 1.32%, within 132.4 um.
- ``make revision-check``: PASS, version 0x01 against the RTL's 0x01.
- ``make handoff``: every view written and every SDC checked (largest difference
  0.0001 ns).
- ``make antenna-strict``: PASS, no item at all in either level's GDS.

Release runs
------------

The sign-off command's release runs on the same layouts, each with its own folder, side
by side at 4 jobs each from 08:48::

    signoff run signoff/pmr_tap.toml --release -j 4 --out build/signoff/release_pmr_tap
    SIGNOFF PASS pmr_tap: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/pmr_top.toml --release -j 4 --out build/signoff/release_pmr_top
    SIGNOFF PASS pmr_top: 31 passed; not applicable: frozen, rebuilt, faults

They ended at 09:00 and 09:09, the record class comparing each level's figures with
runs/signoff.csv as written by this run.

The routed pictures (runs/pmr_top/routed.png, ``make top-picture-final``, and
runs/pmr_tap/routed.png, ``make tap-picture-final``) are drawn from this run's GDS of
each level, after its ECO, with each level's spare groups in red.
