Metal-only ECO: version 0x02
============================

Version ``0x02`` adds ``STATUS`` bit 5, ``EVENT_PENDING``, the OR of the eleven
``EVENTS`` bits, and reads ``0x504D5202`` from ``ID`` (interface document, Register map
and Events). It is made on release 1.2's final top database (after its ECO) by metal and
vias alone, with the partition unchanged. The runs below were made in a working build
whose release 1.2 layouts are a copy of release 1.2's own run folder, at commits
``b059c08`` (patch and route) to ``1b013c4`` (sign-off), and are not the release run of
version ``0x02``.

Patch
-----

The patched RTL was synthesized in the copy (``make v02-synth``) to see the cone: Yosys
ORs the events in two nor4, a nor3 and an and2 and ANDs them with the ``STATUS`` select
in an a21oi. The release netlist has that select as a net of its own,
``u_axi_regs/_0345_``, a nor2 that is 1 exactly when ``transfer_addr[6:2]`` is 2, with
five loads in bits 0 to 4. Read data bit 5 is ``nor2(_0939_, nor3(a, b, c))``, where
``_0939_`` carries the error and coefficient choice and ``a``, ``b`` and ``c`` are the
positive OR terms of the register multiplexer. The term enters at ``c``
(``u_axi_regs/_0956_/C``) as ``c | (select & pending)``, so coefficient and SLVERR data
never carry it.

The cone was mapped by hand onto 12 spare cells. ``eco/v02_patch.txt`` lists every pin
and net, 43 connections in all, and ``make v02-patch`` applies it
(``eco/apply_patch.tcl``)::

    [INFO FLW-0981] apply_patch: 43 connections, 12 new nets, 26 spare inputs off their ties, 34 nets changed

.. list-table::
   :header-rows: 1

   * - Group
     - Distance from ``EVENTS`` (um)
     - Used
     - Free
   * - 8
     - 210
     - ``nor0``, ``nor1``, ``mux0``
     - 9
   * - 11
     - 70
     - ``nor0``, ``nor1``, ``nand0``, ``aoi0``, ``inv0``
     - 7
   * - 13
     - 150
     - ``nor0``, ``nor1``, ``mux0``, ``aoi0``
     - 8

The first mapping used groups 11 and 13 alone, with group 13's two nand2 and group 11's
mux2. The scratch route of that patch ended at 7 violations after 60 passes, all shorts
on Metal2 at those three cells' outputs::

    violation type: Short
    	srcs: net:events_any_1_2_3_6 net:net11841
    	bbox = (3216.8600, 594.1550) - (3217.0600, 594.4450) on Layer Metal2
    violation type: Short
    	srcs: net:clknet_leaf_139_clk_trunk_own_out_regs net:event_pending

A spare's output was never routed, and other nets' Metal2 (here a clock leaf) runs over
it, so with every other net held the pin has no free access. A second route with Metal1
open to the router still had the same 7 after 20 passes and was stopped. The outputs that had been reached were kept, those three cells
were left free, and group 8 took their share. The patched database's netlist equals the
patched RTL's synthesis (``equiv``, 6 of 6 items) before and after routing.

Routing
-------

``make v02-layout`` routes the 34 changed nets in a scratch session from the patched
DEF, with the other 36,577 nets held as special wiring, and splices their wiring into
the released DEF::

    held_check 0 violations with 18289 of the nets held, over 3057.76 342.88 3250.88 617.24 um
    [INFO FLW-1013] route changed: 36577 nets held as special wiring (62601 patches), 34 to route

The detailed router went 200, 102, 81, 35, 23, 21, 21, 2, 2, 1, 3, 1 and 0 violations,
in 294 s. No antenna violation was found on the changed nets, so no jumper was needed.
The comparison with release 1.2 (``eco/compare_release.py``) found every DEF section but
the nets equal and 34 nets changed, the patch's own. No neighbour was moved.

.. list-table::
   :header-rows: 1

   * - Net
     - Release 1.2 (um)
     - Version 0x02 (um)
   * - ``events[0]`` to ``events[10]``
     - 14 to 158 each, 918 in all
     - 56 to 307 each, 2,102 in all
   * - 12 new nets
     - -
     - 3 to 353 each, 997 in all (the longest ``events_none_7_to_10``, group 8 to
       group 13)
   * - ``u_axi_regs/_0345_`` (the select)
     - 99.4
     - 140.9
   * - ``u_axi_regs/_0540_`` (term ``c``)
     - 3.4
     - 126.8
   * - ``u_axi_regs/version[0]``, ``[1]``
     - 3.8, 7.2
     - 6.5, 3.4
   * - 7 tie nets of groups 8, 11 and 13
     - 17 to 32
     - 17 to 32

Two runs of the stage from the same patched files, at 6 threads on 6 and on 2 cores,
gave the same DEF, netlist and GDS (``make v02-layout-repeat``, the GDS compared with
its dates cleared, since the stream is stamped with the commit's time).

Masks
-----

``make mask-compare`` compares release 1.2's top GDS with the patched one::

    base layers by cell: 891 items, every one equal
    base layers flattened: 10 layers, every one equal
    metal and via layers: 11 of 30 differ
      layer                         changed um2  regions  extent
      8/0:Metal1.drawing                  0.152       11  (3097.335,473.195;3222.825,595.285)
      10/0:Metal2.drawing               160.226      178  (3085.815,366.935;3229.545,596.545)
      19/0:Via1.drawing                   1.306       39  (3085.825,367.825;3225.695,595.655)
      29/0:Via2.drawing                   7.655      214  (3085.825,366.985;3229.535,596.495)
      49/0:Via3.drawing                   3.032       84  (3094.465,368.665;3223.295,596.915)
      50/0:Metal4.drawing               216.240       66  (3094.455,368.615;3223.300,596.965)
      66/0:Via4.drawing                   1.805       50  (3094.465,372.025;3221.855,557.015)
      67/0:Metal5.drawing                59.471       26  (3094.415,371.810;3221.905,557.020)
      125/0:TopVia1.drawing               0.353        2  (3193.250,371.910;3195.950,422.730)
      126/0:TopMetal1.drawing            89.085        1  (3192.640,371.300;3196.560,423.340)
    compare_masks: PASS, every base layer equal, 11 of 30 metal and via layers differ

The eleventh layer is Metal3. Every box around a difference (818) is in
``build/masks/v02.boxes``, all inside the fence between groups 8, 11 and 13 and the read
multiplexer. The partition's GDS is release 1.2's.

Frozen figures and timing
-------------------------

Sign-off's ``[frozen]`` check against release 1.2's final top database passed for ports,
placement, base layers, pins, pin order, outline and the clock tree, with 0 changes each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - ``cells_added``, ``cells_removed``
     - 2, 2
     - at most 2 each: the version ties, two of which gain their only connection and
       two lose it; a patch without the version lines gave 0 and 0
   * - ``cells_resized``, ``cells_moved``
     - 0, 0
     - 0
   * - ``nets_rerouted``
     - 34
     - at most 34

Sign-off's figures of the patched top against release 1.2's, both on the sign-off
command's own extraction, and the new paths from the flat views of the patched top's
sign-off run (``make v02-paths``, ``eco/new_paths.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Version 0x02
   * - Setup, slow (ns)
     - +0.208
     - +0.207 (the same path, ``u_track_loop/close_stage[17]`` to ``phase_b1[9]``)
   * - Hold, fast (ns)
     - +0.054 (``s_axi_araddr[5]`` to ``u_axi_regs/transfer_addr[5]``)
     - +0.054, the same endpoint
   * - Worst transition (ns)
     - 0.833, ``eco_partition_buffer_216271/A``
     - the same
   * - Power (mW), wire length (um)
     - 149.833, 2,675,242
     - 149.834, 2,677,578
   * - ``EVENTS`` through the OR to ``s_axi_rdata[5]``, setup at slow (ns)
     - no net ``event_pending``
     - +4.237, from ``events[10]``
   * - The same, hold at slow and fast (ns)
     - no net ``event_pending``
     - +1.803 and +0.580, from ``events[4]``
   * - Version ties to ``s_axi_rdata[0]`` and ``[1]``, both modes and corners
     - no path
     - no path
   * - Worst transition on a changed net, slow (ns)
     - -
     - 0.762 at ``spare_11_aoi0/A2`` (``event_pending``, 235 um from group 13), against the
       target of 0.783

The worst setup path does not pass through a changed net and lost 1.7 ps. Its nets'
wiring is release 1.2's; what changed is their neighbours. In sign-off's reports of both
runs (``timing/func/slow_1p08V_125C/setup.rpt``) the launch side's buffer nets gained
load, ``net10920`` (``place10921``) 110.02 to 110.35 fF, ``u_track_loop/net10919``
31.29 to 31.41 fF and ``u_track_loop/net10916`` 45.42 to 45.62 fF, and the data arrived
2.6 ps later. The capture clock's trunk net ``clknet_0_clk_trunk_own_out`` gained
1.76 fF and arrived 0.9 ps later. ``scripts/changed_neighbours.py`` measured, in both
final databases (release 1.2's ``build/pmr_top/final.odb`` and the patched
``build/v02/layout/final.odb`` of the working build), the changed nets' wire that runs
beside these nets on the same layer at 0.3 um or less::

    net                          release 1.2 (um)   patched (um)   changed nets beside it
    net10920                          7.70             12.52       events[1], [9], [10], read_bit5_terms
    u_track_loop/net10919             7.08              7.82       events[2], read_bit5_terms
    u_track_loop/net10916             1.88              4.80       events[2], read_bit5_terms
    clknet_0_clk_trunk_own_out        0.00             28.12       events[0], u_axi_regs/_0345_

Overlapping shapes are each counted, so the lengths are upper estimates. The loss is
coupling to the new routes of the ``EVENTS`` bits, the read data term and the STATUS
select, which pass beside these nets.

The ``EVENTS`` path is timed in shift mode as well (setup +35.542 ns, hold as in the
functional mode), where the version rows read "no path" too. The report
fails when a hold slack or a transition misses the ECO stages' targets, and
``make v02-paths-fails`` shows it failing at targets of 5 ns and 0.2 ns (7 misses).

Checks
------

``make signoff-top-v02`` at ``1b013c4`` gave SIGNOFF PASS for ``pmr_top_v02``: 32 classes
passed, among them ``equiv`` and ``rtl`` against the patched RTL, ``frozen`` and its goals,
DRC and LVS, and ``levels`` on the partition's run of release 1.2. ``rebuilt`` and
``record`` had nothing to judge (the run wrote the configuration's first figures to
runs/signoff.csv). A first run at ``2ed2eeb`` failed only ``faults``: the copies of a
project over 3 GB leave out built files over 1 MB, so the copied bench lacked ten vector
files and failed with and without the planted fault. The fault now names them as its
needs, and it fails the bench::

    PASS  faults       1 of 1 items passed, 32 s

``make v02-own`` passed every step on the patched top: scan shift through all 40 chains,
four-state and the sky130 bench on the patched copy, flat timing (setup +0.206 ns, hold
+0.054 ns at fast), the floorplan targets, the spare check with 12 cells used in groups
8, 11 and 13 and 468 free, the version check (``PASS version 0x02``), the strict antenna
deck (no item), and the hand-off views with all 12 SDC checks. ``make v02-notes`` wrote
the notes from that hand-off and checked them (14 blocks). ``make base-check`` passed on
release 1.2's GDS, and ``make base-check-fails`` and ``make mask-compare-fails`` failed
as they must.

The whole version ``0x02`` part of the release run, ``make signoff-v02``, then ran in one
piece at ``908d81d`` on the same copy of release 1.2, from 13:14 to 14:19 UTC::

    signoff: base-check
    signoff: eco-src
    signoff: v02-synth
    signoff: v02-patch
    [INFO FLW-0981] apply_patch: 43 connections, 12 new nets, 26 spare inputs off their ties, 34 nets changed
    signoff: v02-layout
    SIGNOFF PASS pmr_top_v02: 32 passed; not applicable: rebuilt, record
    v02-own: every step passed
    compare_masks: PASS, every base layer equal, 11 of 30 metal and via layers differ
    integration-check: PASS, every figure of 14 blocks equals the views of make handoff at 908d81d
    signoff-v02: every step passed

``make v02-formal`` (the mutant proofs on the patched copy) was added to those checks
afterwards and passed on its own at ``1682717`` in 4.6 minutes. Its route took 204 s to
the same layout: with the dates cleared, its GDS has the digest
of the first run's (``c99cbb1ddbfad248``), at another commit, and its figures equal the
recorded ones.

Release run
-----------

The figures above come from a working build on a copy of release 1.2's run folder.
Release 1.3's run (runs/release_run_0d1c64e.rst), one ``make signoff`` from an empty build at
``0d1c64e``, rebuilt release 1.2, found its GDS of both levels equal to the digests in
``eco/release_1.2.digests``, made this patch on the rebuild and repeated every result
above: the same patched GDS (``c99cbb1ddbfad248`` with the dates cleared), SIGNOFF PASS
for ``pmr_top_v02`` with the same figures, every own check, and the same mask
comparison. Its ``--release`` runs passed for ``pmr_tap`` (30 classes) and for
``pmr_top_v02`` (33 classes, ``record`` 19 of 19). The routed top with the used spares
in yellow, beside the free groups in red, is runs/pmr_top/routed_v02.png
(``make v02-picture`` in that run's clone).

Not done here
-------------

- No mutant of the drawn set falls in the new bit's logic. The planted fault (EVENTS
  bit 2 left out of the OR) and two hand-made bench builds stand for it: release 1.2's
  ``axi_regs.sv`` failed 36 reads, and an OR into the coefficient and SLVERR data failed
  the reads of ``0x8008``, ``0xC008`` and ``0x0088``.
