# Tomar-PMR

Tomar-PMR is the pitch-matched resampler and aligner of a reticle inspector's image front
end, on IHP SG13G2 at 115 MHz. It resamples every line of a four-tap line sensor so that
each cell of the reticle array spans a whole number of output pixels, and keeps the
resampling grid locked to the array from line to line. Four identical partitions
(`pmr_tap`, one per sensor tap, each with five SRAM macros) sit under the top level
(`pmr_top`), which holds the AXI4-Lite register port, the pitch estimator, the
phase-tracking loop and the output merge. It takes 8 pixels per cycle (920 Mpixel/s).

![pmr_top after detailed routing](runs/pmr_top/routed_v02.png)

The routed block of release 1.3 (`0d1c64e`, `make v02-picture` in its release run): the
four partitions stacked on the west, the top's fenced logic in the column east of them,
and the process monitor's keep-out in the north-east corner, crossed only by the top's
TopMetal1 and TopMetal2 supply straps. The spare-cell groups are drawn in red, 24 in
each partition and 40 in the fence, and the 12 spare cells that version `0x02` uses, in
groups 8, 11 and 13 beside the read multiplexer, in yellow. Release 1.2's top is drawn in
runs/pmr_top/routed.png and the partition alone in runs/pmr_tap/routed.png.

## Status

**Release 1.3 is commit `0d1c64e`: version `0x02`, a metal-only revision of release
1.2.** It adds `STATUS` bit 5, `EVENT_PENDING`, which reads 1 while any bit of `EVENTS`
is set (interface document, Events), and `ID` reads `0x504D5202`. The change is made on
release 1.2's top by the metal and via masks alone, from 12 spare cells in three groups
beside the read multiplexer, with the partition unchanged (specification, Metal-only
revisions; runs/metal_eco.rst). The masks that change are Metal1, Metal2, Metal3,
Metal4, Metal5 and TopMetal1, and Via1, Via2, Via3, Via4 and TopVia1; every layer below
Metal1, Cont included, is release 1.2's in every cell. Release 1.3's run
(runs/release_run.rst) was one `make signoff` from a clean checkout of `0d1c64e` with an
empty build folder. It rebuilt release 1.2, whose GDS of both levels equalled release
1.2's digests, signed it off, made the patch on that rebuild and signed off the
patched top:

* `pmr_tap`: release 1.2's layout, its GDS equal to release 1.2's with the dates
  cleared. SIGNOFF PASS, and PASS with `--release`.
* `pmr_top_v02`, the patched top (`signoff/pmr_top_v02.toml`, the locked `pmr_top`
  limits with a `[frozen]` table on release 1.2's final top): SIGNOFF PASS, and PASS with
  `--release`. Setup +0.207 ns at slow, hold +0.054 ns at fast, no cell added, removed,
  moved or resized beyond the version ties' two, placement, base layers, pins, outline,
  ports and clock tree unchanged, 34 nets routed again (the patch's own). The new path
  from `EVENTS` to the read data has setup +4.237 ns at slow and hold +0.580 ns at fast.
* `pmr_top`, release 1.2's top, which stays buildable: SIGNOFF PASS in the same run,
  every figure as in release 1.2's.
* Every own check passes on both release 1.2's layouts and the patched top: scan shift,
  four-state and the sky130 bench on the patched RTL, flat timing, the floorplan targets,
  the spare check (12 used, 468 free at the top), the version check (`0x02`), the strict
  antenna deck, the hand-off views and the integration notes, the new paths against the
  ECO targets, the mask comparison and the copy's mutant proofs.

The integration notes (`doc/integration.rst`) carry this run's figures from the patched
top's hand-off. The releases' RTL is frozen at release 1.2's: version `0x02` lives as
patches in `eco/`, which make applies to a copy in `build/v02`.

### Changes from release 1.2

* `STATUS` bit 5, `EVENT_PENDING`: the OR of the eleven `EVENTS` bits, entered into the
  read multiplexer at the STATUS select ahead of the error and coefficient choice. The
  bench checks it on every `STATUS` read, with directed cases for each event, pairs,
  two events at once, an event raised as its clear arrives, both resets and the reads
  that share `STATUS`'s index bits.
* Version `0x02`: bits 0 and 1 of the version move to the other tie of their pairs.
* Only the top's metal and via masks change. The partition and every base layer are
  release 1.2's (`make base-check`, `make mask-compare`).

### Release 1.2

**Release 1.2 is commit `f0c045e`.** Its release run (runs/release_run_f0c045e.rst) was one
`make signoff` from a clean checkout of `f77b58e` with an empty build folder. The
sign-off command gave SIGNOFF PASS for `pmr_tap` and for `pmr_top`, every one of the
project's own checks passed, and the sign-off command's release runs
(`signoff run ... --release`) passed at both levels on the same layouts. The run's last
step, which writes the integration notes, stopped on the spare flip-flops, which its
generator took for scan flip-flops off the chains. `f0c045e` corrects the generator, and
otherwise changes only comments and the pictures' script, so that every layout, view
and check of the run stands for it. Its `make handoff-notes` on the same views wrote
and checked the notes. A second top build from empty on the same partition
views gave the same GDS. The figures in this section come from that run. The RTL of both levels
is frozen at commit `a990dbb`, with the version module `pmr_revision` the one change
since. It passes the self-checking testbench, its coverage, the mutant bars and the
project's proofs of four surviving mutants (`make function`, `make formal`).

* `pmr_tap`: SIGNOFF PASS, setup +0.410 ns at slow, hold +0.082 ns at fast, no pin over
  a limit (least transition slack 0.050 ns, at an SRAM data pin against its 0.595 ns
  limit), 24 spare-cell groups.
* `pmr_top`: SIGNOFF PASS (30 classes), setup +0.208 ns at slow, hold +0.054 ns at
  fast, no router or deck DRC violation, LVS clean, no pin over a transition,
  capacitance or fanout limit (worst transition 0.833 ns against 0.87), static IR drop
  0.176% (VSS) and 0.116% (VDD) against 1.0%. Global route ends with no overflow.
* Both ECO stages repaired to the specification's targets in this run. The partition's
  ECO lifted hold at fast from 0.050 to 0.082 ns with three cells. The top's lifted
  setup from -0.134 to +0.208 ns and hold at fast from -0.102 to +0.050 ns with 25
  cells. Four pins stay between the 0.78 ns target and the 0.87 ns limit at the top and
  two in the partition (runs/release_run_f0c045e.rst).
* The project's own checks pass on the release run's layouts: scan shift through all 40
  chains, four-state, the sky130 netlist on the bench, flat timing in both modes, the
  floorplan targets and the clock report, the spare-cell groups of both levels, the
  version that the layout drives, the hand-off views, and the strict antenna deck, which
  counts every gate as unprotected and found no item. `signoff/pending` is empty.

#### Changes from release 1.1

Release 1.2 makes the base layers ready for a metal-only change. The outline, the
clocks and every target of the specification are those of release 1.1 (`6f8edb4`,
runs/release_run_6f8edb4.rst).

* The top builds repeatably. Its synthesis named 78 nets differently from run to run,
  and the stream writer stamped each GDS with the time of writing. Both are fixed, and
  the release's two top builds from empty gave the same netlist, DEF and GDS
  (runs/release_run_f0c045e.rst, runs/pmr_top/repeatability.rst, `make repeat-check`).
* Both ECO stages repair to targets inside the sign-off limits: hold slack of 0.05 ns at
  both corners and transitions within nine tenths of each limit (specification, Clocks
  and modes; runs/eco.rst).
* Both levels carry spare-cell groups, 24 in the partition and 40 at the top, each of
  15 cells with a scan flip-flop on the free-running clock, counted apart from the
  function's cells and checked by `make spare-check` (specification, Spare cells).
* The version in bits 7 to 0 of `ID` comes from eight pairs of tie cells beside the read
  multiplexer, one of each pair connected, so that a metal and via change alone makes
  a new version (`make revision-check`, runs/pmr_top/revision.rst, the integration
  notes' Version section).
* The integration notes carry the figures of the release's own views, written by
  `make handoff-notes` and checked against them by `make integration-check`.

### Open

* From the balancing of the gated trees on, the top's stages read worse than in
  release 1.1 (routed -0.238 ns of setup on the flow's extraction against +0.679 ns),
  and its ECO had to repair setup for the first time. At the end of global route the worst paths of both
  releases lie in the pitch estimator's accumulators with the same clock skew, and
  release 1.2's takes 0.39 ns more data delay. Why was not traced.
* The top's ECO cannot bring `u_tap0`'s outputs `trk_rpt_sad_plus[0]` and `[3]` under
  the transition target (0.80 and 0.83 ns against 0.78), since their slope comes from
  the partition's output drivers and their wire to the fence. In the partition two pins
  stay at 0.80 ns under a nor3_2 that has no stronger size.
* The partition's function cells fill 60.0% of its free rows after placement, the top
  of its window; with the spares counted in, 60.8%.
* The release 1.2 RTL raises `STEP_CLAMPED` on a clamped `STEP` write only when the
  written value differs from the one before, while the model and the interface document
  raise it on every clamped write. The benches never write one clamped value twice, so
  neither release's bench sees it. Found while writing version `0x02`'s cases; not
  changed, since both releases share that RTL.
* Release 1.2's own open items stay open in release 1.3, since their fixes need base
  layers: the top's setup margin lost between releases 1.1 and 1.2 (first item) and the
  pins over the transition target (second item).
* Version `0x02`'s new net `event_pending` has the tightest transition of the changed
  nets, 0.762 ns against the 0.783 ns target at slow, from an a21oi_1 driving 235 um
  from group 13 to group 11.
* No mutant of the sign-off command's drawn set falls in the new bit's logic. The planted
  fault (one event left out of the OR) and two hand-made bench builds stand for it
  (runs/metal_eco.rst).
* The patch reroutes whole nets: a net that only gains a sink, such as an `EVENTS` bit,
  is routed again whole, and its new wire costs the worst setup path 1.7 ps by coupling
  (runs/metal_eco.rst).
* Standard cells are written twice into the top's GDS (the kit's library and the
  partition's GDS both carry them, and the merge joins cells of one name). The shapes
  coincide, so the masks are unaffected; left as released, since the base layers are
  frozen.
* `make signoff` was not run in one piece at `f0c045e` itself. Release 1.3's run rebuilt
  release 1.2's layouts from `0d1c64e` and they came out equal to release 1.2's.

The figures below come from release 1.3's run (runs/release_run.rst), where release
1.2's layouts were rebuilt equal to release 1.2's and gave its figures again; "release
run" means that run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Input throughput | 8 pixels per cycle, 920 Mpixel/s | 8.0 pixels per cycle, 920 Mpixel/s | bench `workload`, `make function` at `41d4072` |
| Pixel latency | at most 16 cycles | 13 cycles | same |
| Line loop, last pixel to the next line's phase | at most 40 cycles | 36 cycles | same |
| Coverage | 90% of lines and branches | 99.2% and 98.4% | same |
| Mutants caught | 85% of 30, 70% of 20 in control logic | top 90% and 90%, partition 87% and 95% | same and runs/function.rst; four more proved equal (`make formal`) |
| Partition cells (planned 17,000) | at most 34,000 | 16,942 at `TAPS` 4 | `make tap-synth`, runs/pmr_tap/synthesis.rst |
| Top cells of its own (planned 13,000) | at most 26,000 planned, 39,000 synthesized | 27,822 without buffers and ties (27,233 before the adders left the generic pass) | `make top-synth` at `f338235` |
| Core clock, slow corner with OCV, partition | 8.695 ns | +0.410 ns | release run, partition sign-off |
| Hold, every mode and corner, partition | no negative slack | +0.082 ns (fast) | same |
| Transition, partition | 0.87 ns data, 0.43 ns clock | every pin within, least slack 0.050 ns (SRAM pin, 0.595 ns limit); clock 121 ps (typical) | same |
| Core clock, slow corner with OCV, top | 8.695 ns | patched top (`0x02`) +0.207 ns, hold +0.054 ns at fast; release 1.2's top +0.208 ns (hold +0.054 ns at fast, +0.234 ns at slow) | release run, both tops' sign-off |
| Transition, top | 0.87 ns data, 0.43 ns clock | every pin within, worst 0.833 ns at a fence buffer, in both tops; clock 52 ps (typical) | same |
| Clock arrival of each register group against the partitions' registers | at most 0.5 ns, 1.0 ns for the deliberately delayed gated trees | worst 0.301 ns (own `clk` registers, slow); delayed tree 0.530 ns | release run, `make targets` |
| Die area | at most 7,042,000 um2 top, 1,277,400 um2 partition | 7,041,895 and 1,277,338 um2 | each level's sign-off, runs/outline_goals.rst |
| Outline | about 1.6 to 1 | 3,356.64 by 2,097.90 um | `make top-floorplan` |
| Partition utilization | 52% of free rows at the start, -2 to +8 points once placed | 52.0% at the floorplan; 60.0% placed (60.8% with the spares) in the release run | doc/floorplan.rst, `make targets` |
| Top's fenced logic | 58% of free rows at the start | 58.0% at the floorplan, 63.7% placed (64.7% with the spares); 73.5% after the repairs of global route on a build with the release 1.0 partition | release run, `make targets`; scripts/fence_density.tcl, runs/pmr_top/placement_density.rst |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.135% (VDD), 0.102% (VSS); top 0.116% (VDD), 0.176% (VSS), both tops | release run, each level's sign-off |
| sky130 reference synthesis | maps clean, at most 162,000 cells | clean, 54,875 cells without buffers and ties | `make sky130-synth` |
| sky130 netlist on the top-level bench | output identical to the IHP RTL | all twelve runs identical, cycle for cycle | `make sky130-bench` |

## Building and testing

The tools are the ones installed on the build machine: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 and sky130 kits in `$PDK_ROOT`, Python 3, and the sign-off
command `signoff`, which is the project's sign-off and is needed for the test command.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit cases (`make model-test`), the sign-off command's lock, design,
bench, mutant and coverage checks on the top level (`make function`), the lock, design,
bench and coverage checks of the partition, whose own bench at its ports the coverage
check runs (`make tap-function`), the proofs of the surviving mutants (`make formal`),
the partition's flow through global placement with the flow and floorplan checks (`make
ci-flow`), the sign-off command's early constraint checks on both levels, and the sky130
synthesis.

`make signoff` rebuilds both levels from the committed files to GDS at fixed thread
counts, runs the sign-off command on each level (writing each level's figures to
`runs/signoff.csv`), the project's own checks and the hand-off views, writes the
integration notes with the figures of its views into `build/handoff/integration.rst` and
checks them (`make handoff-notes`), and fails at the end if any step failed. It takes
hours. Once a run is released, its notes replace `doc/integration.rst`, and `make
integration-check` then passes on the committed notes. The project's own
checks are the scan shift simulation through every chain (`make scan-sim`), the
four-state simulation after reset (`make four-state`), the sky130 netlist against the
IHP RTL (`make sky130-bench`), flat timing of the hierarchy
(`make flat-sta`), the floorplan targets and clock report that the sign-off command does
not measure (`make targets`), the spare-cell groups of both levels (`make spare-check`),
the version that the routed layout drives in the `ID` register against the RTL's
(`make revision-check`), and the kit's antenna deck with every gate counted unprotected
(`make antenna-strict`).

| Target | What it does |
|---|---|
| `make cases` | regenerates the bench's vectors in `tests/cases/` from the model |
| `make function`, `tap-function` | the sign-off command's function checks of the top (lock, design, bench, mutants, coverage) and of the partition (lock, design, bench, coverage with the partition's own bench) |
| `make tap-synth`, `tap-floorplan`, `tap-place`, `tap-check`, `tap-report` | partition flow stages and its floorplan check, each saving its database under `build/` |
| `make tap-cts`, `tap-groute`, `tap-route`, `tap-gds`, `tap-abstract-final`, `tap-picture-final` | the partition's clock tree, routing, GDS, its timing views (one corner a session) and a picture of its metals |
| `make top-synth`, `top-floorplan`, `top-check`, `top-place` | the top's synthesis (partitions as black boxes), floorplan, its check and placement |
| `make top-cts`, `top-groute`, `top-route`, `top-gds` | the top's clock tree, routing and merged GDS |
| `make sky130-synth`, `sky130-bench` | the flat sky130 reference synthesis, and its netlist on the bench against the IHP RTL, cycle for cycle |
| `make four-state` | Icarus simulation of the top, four-state, with no control output unknown after reset |
| `make scan-sim` | traces every scan chain of both levels from the layout and shifts patterns through them in the gate netlists |
| `make flat-sta`, `clock-report`, `targets` | flat timing of the hierarchy in both modes at slow and fast, register clock arrivals per level, and the floorplan targets on the final databases |
| `make spare-check`, `spare-check-broken` | the spare-cell groups of both levels against the specification (mix, ties, count, distance, and the used and free cells of each group) on the final databases, and the same check on copies with one group removed or a used spare's input left open, where it must fail |
| `make tap-eco`, `top-eco`, `tap-eco-install`, `top-eco-install` | repair of a routed level on its own extraction, and its install in place of the routed database (part of `make signoff`, runs/eco.rst) |
| `make top-correlation` | setup at global route against sign-off's on sign-off's 20 worst endpoints |
| `make antenna-strict` | the kit's antenna deck with every gate counted unprotected, on both levels' GDS |
| `make revision-check`, `revision-check-broken` | the version that the tie cell pairs of a layout database give, against `BLOCK_ID` in the RTL, and the same check on two deliberately broken copies, where it must fail |
| `make formal` | proofs that four surviving mutants change no port of their module, beside seven edits that the proofs must reject |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, stand-alone SDC per mode and corner (checked against the project's SDC), pin tables and the sky130 netlist, with a manifest, in `build/handoff/` |
| `make integration-notes`, `integration-check`, `integration-check-fails`, `handoff-notes` | the figures read from the views, written into the integration notes from `build/handoff/` and the sign-off runs that its manifest names, their check against the views, and the check on a wrong figure and on a manifest without a line, where it must fail, and the notes with a run's figures written beside its views |

`build/` holds every generated file and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`), the floorplan, the design review and the port table |
| `rtl/` | shared RTL, one module per file; kit wrappers in `rtl/kit/ihp/` and `rtl/kit/sky130/` |
| `model/` | the bit-accurate reference model and its unit cases |
| `tb/`, `tests/` | the self-checking testbench, the four-state and scan shift benches, the vector generator with the generated cases, and the mutant proofs (`tests/formal/`) |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | the flow library of each level, driven by make |
| `scripts/` | floorplan target checks, the scan chain tracer, flat timing, the trace compare, a partition GDS swap into a routed top for antenna trials, the base-layer digests and mask comparison, the length of changed-net wire beside a given net, and generators |
| `eco/` | release 1.3's metal-only revision of release 1.2 (version `0x02`): the patches to a copy of the RTL, model and bench, the planted fault, the spare-cell patch list, its apply and routing stages, the base-layer digests of release 1.2 and the mask comparison, with its sign-off configuration `signoff/pmr_top_v02.toml`. They apply to release 1.2's layout and are outside this build and CI; they run with `make signoff` at release 1.3's commit, `0d1c64e` |
| `signoff/` | sign-off configurations, limits and the pending list |
| `runs/` | run records, layout pictures and report excerpts |
