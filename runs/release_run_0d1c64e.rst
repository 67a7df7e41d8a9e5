Release run (release 1.3)
=========================

``make signoff`` was started at 15:11 UTC on 2026-12-25 in a clean clone at commit
``0d1c64e`` with an empty build folder, beside the limits' lock::

    make signoff JOBS=8

The target pins release 1.2's thread counts and CPU sets for the build steps itself
(the partition at 10 threads, the top at 12 on cores 0 to 11). It ended at 18:52
(3 hours 41 minutes) with ``signoff: every step passed``: release 1.2 was rebuilt and gave SIGNOFF
PASS at both levels with every own check passing, its GDS matched release 1.2's digests,
version ``0x02`` was made on it by metal alone, and the patched top gave SIGNOFF PASS with
every own check passing. No layout, view or check of the release ran outside
``make signoff``, apart from the two ``--release`` runs below; the README's picture and
the check of the committed notes were made in the same clone afterwards. ``0d1c64e`` is release 1.3.

Release 1.2 rebuilt
-------------------

The partition ran from 15:11 to 15:55: synthesis to the end of global route by 15:31,
the detailed route by 15:47, its ECO from 15:48 and its three timing views, one corner a
session, at 15:55. The top ran from 15:56 to 17:04: placement by 16:03, the tree and the
balancing of its gated trees by 16:07, global route by 16:18, the detailed route by 16:43,
the merged GDS at 16:52, and its ECO from 16:52 to 17:04. Both ECO stages printed the same
summaries as in release 1.2's run (runs/release_run_f0c045e.rst), figure for figure: the
partition's lifted hold at fast from 0.050 to 0.082 ns with three cells, the top's
lifted setup from -0.134 to +0.208 ns and hold at fast from -0.102 to +0.050 ns with 25
cells, and both routed clean.

``make signoff-tap`` (17:04 to 17:15) and ``make signoff-top`` (from 17:15, beside the own
checks and the strict antenna deck)::

    SIGNOFF PASS pmr_tap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 1062 s
    SIGNOFF PASS pmr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs wrote their figures to runs/signoff.csv, and the file came out unchanged: every
figure of both levels equals release 1.2's (setup +0.410 and +0.208 ns, hold +0.082 and
+0.054 ns at fast, 387,282 and 591,538 um2 of cells). The own checks on release 1.2's
layouts passed as in its run: scan shift through the partition's 8
chains and the top's 40 (69,083 bits), four-state, the sky130 netlist on the bench, flat
timing in both modes at slow and fast, the floorplan targets (worst clock offset
0.301 ns, delayed tree 0.530 ns), the spare check (no cell used, 288 free in the
partition and 480 at the top), the version check (``PASS version 0x01``), the hand-off
views with every SDC check, and the strict antenna deck on both levels (17:22 and 17:29,
``antenna-strict: PASS, no item over 1.10 times its limit``).

Base check
----------

``make base-check``, the first step of the version ``0x02`` part, held the rebuilt GDS to
the digests in ``eco/release_1.2.digests``, written from release 1.2's run::

    check_base: pmr_top: build/pmr_top/final.gds: 892 items equal, whole file included
    check_base: pmr_tap: build/pmr_tap/final.gds: 876 items equal, whole file included
    check_base: PASS, base layers as in eco/release_1.2.digests

With the dates cleared, the rebuilt partition's GDS has the digest ``ef600a72...``
and the top's ``c00f5430...``, those of release 1.2. So the patch below starts from the
base layers that were released, not from a layout that only resembles them.

Version 0x02
------------

From the base check at 17:43 the version ``0x02`` part ran on this rebuild: the patched
copy in ``build/v02`` and its synthesis by 17:46, the patch list and the metal-only route
of the changed nets from 17:46 to 17:50, the patched top's sign-off from 17:50 to 18:08
beside its own checks, which ended at 18:50, and the integration notes at 18:52::

    [INFO FLW-0981] apply_patch: 43 connections, 12 new nets, 26 spare inputs off their ties, 34 nets changed
    splice_routes: 34 nets spliced, 0 new vias, into .../build/v02/layout/routed.def
    held_check 0 violations with 18289 of the nets held, over 3057.76 342.88 3250.88 617.24 um
    held_nets 36577
    routed_nets 34
    drc 0
    antenna_violations 0
    nets_differing 34
    SIGNOFF PASS pmr_top_v02: 32 passed; not applicable: rebuilt, record
    v02-own: every step passed
    formal: PASS
    new_paths: pmr_top func slow: PASS, hold and transitions within the targets
    v02-paths-fails: the report failed, as it must, with misses: 7
    compare_masks: PASS, every base layer equal, 11 of 30 metal and via layers differ
    v02-checks: every step passed
    integration-check: PASS, every figure of 14 blocks equals the views of make handoff at 0d1c64e
    signoff-v02: every step passed

The patched top's GDS has, with its dates cleared, the digest ``c99cbb1ddbfad248`` of
the working build's patch (runs/metal_eco.rst), and the stage run again in the same
build (``make v02-layout-repeat``) gave the same DEF, netlist and GDS. Its sign-off
figures equal those recorded from the working build in runs/signoff.csv, which this
run's ``--record`` left unchanged: setup +0.2065 ns at slow (``close_stage[17]`` to
``phase_b1[9]``), hold +0.054 ns at fast, the worst transition 0.833 ns at the same
fence buffer, static IR drop 0.176% (VSS) and 0.116% (VDD), 591,538 um2 of cells,
2,677,578 um of wire, 149.8 mW. ``[frozen]`` against the rebuilt release 1.2 top
reported no cell moved or resized, the version ties' two cells added and two removed,
and 34 nets routed again, within its goals (``goals``, 10 of 10).

Own checks on the patched top: scan shift through all 40 chains (69,083 bits),
four-state on the patched RTL (23,066 cycles, 24 register reads, no error), the sky130
netlist of the patched RTL on the patched bench, flat timing in both modes, the
floorplan targets, the spare check (``12 cells used in groups 8, 11, 13, 468 free``) and
its broken copies, the version check (``PASS version 0x02, build/v02/rtl/axi_regs.sv
gives 0x02``) and its broken copies, the strict antenna deck (no item), the hand-off
views with every SDC check, the copy's mutant proofs, the new paths (setup +4.237 ns
from ``events[10]`` at slow, hold +1.803 and +0.580 ns from ``events[4]`` at slow and
fast, the worst changed-net transition 0.762 ns at ``spare_11_aoi0/A2`` against the
0.783 ns target) and their failing run at targets that cannot be met, the mask
comparison and its failing copies, and the base check's failing copies.

The mask comparison found, in the top cell, these layers changed; every other layer,
and every layer of the partition's cells, is equal::

    layer                         changed um2  regions
    8/0:Metal1.drawing                  0.152       11
    10/0:Metal2.drawing               160.226      178
    19/0:Via1.drawing                   1.306       39
    29/0:Via2.drawing                   7.655      214
    30/0:Metal3.drawing               257.324      147
    49/0:Via3.drawing                   3.032       84
    50/0:Metal4.drawing               216.240       66
    66/0:Via4.drawing                   1.805       50
    67/0:Metal5.drawing                59.471       26
    125/0:TopVia1.drawing               0.353        2
    126/0:TopMetal1.drawing            89.085        1

The integration notes of this run (``build/v02/checks/handoff/integration.rst``) are
committed as doc/integration.rst, and ``make integration-check`` on the committed file
against this run's hand-off passes (14 blocks). The picture in the README
(runs/pmr_top/routed_v02.png, ``make v02-picture`` in the release clone after the run)
equals the working build's byte for byte.

Release runs
------------

In the release clone, after the run, each with its own output folder::

    signoff run signoff/pmr_tap.toml --release -j 4 --out build/signoff/release_pmr_tap
    SIGNOFF PASS pmr_tap: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/pmr_top_v02.toml --release -j 8 --out build/signoff/release_pmr_top_v02
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pmr_top_v02: 33 passed; not applicable: rebuilt

The partition's ran from 18:20 to 18:31, beside the run's last checks; the patched top's
from 18:39 to 18:51. Release 1.2's top (``signoff/pmr_top.toml``) was not run with
``--release`` again: its layout is release 1.2's, whose ``--release`` run passed in
runs/release_run_f0c045e.rst.

Not done in this run
--------------------

- No second top build: release 1.2's run built the top twice and compared them, and this
  run's rebuild matched release 1.2's digests, which stands for a repeat of the base. The
  patch stage was run twice in this build (``make v02-layout-repeat``).
- The gate-level simulation of the patched netlist is the sign-off command's
  ``gatesim`` (PASS in both ``pmr_top_v02`` runs); the project's own gate-level runs
  are the scan shift and the sky130 bench.
- The open items of release 1.2 stay open (README, Open).
