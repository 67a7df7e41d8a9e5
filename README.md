# Tomar-PMR

Tomar-PMR is the pitch-matched resampler and aligner of a reticle inspector's image front
end, on IHP SG13G2 at 115 MHz. It resamples every line of a four-tap line sensor so that
each cell of the reticle array spans a whole number of output pixels, and keeps the
resampling grid locked to the array from line to line. Four identical partitions
(`pmr_tap`, one per sensor tap, each with five SRAM macros) sit under the top level
(`pmr_top`), which holds the AXI4-Lite register port, the pitch estimator, the
phase-tracking loop and the output merge. It takes 8 pixels per cycle (920 Mpixel/s).

![pmr_top after detailed routing](runs/pmr_top/routed.png)

The routed block of release 1.7 (`make top-picture-final` on its release run): the four partitions
stacked on the west, the top's fenced logic in the column east of them, and the process
monitor's keep-out in the north-east corner, crossed only by the top's TopMetal1 and
TopMetal2 supply straps. The spare-cell groups are drawn in red, 24 in each partition and
40 in the fence. The partition alone is drawn in runs/pmr_tap/routed.png.

## Status

**Release 1.7 is the layout of both levels that `make signoff` built at commit `4d70481`
from release 1.6's RTL and constraints, with the partition's clock port driving two
buffers on the way to its tree's root.** The sign-off command gives SIGNOFF PASS at both
levels on its layouts, with and without `--release`. Every one of the project's own
checks passes, the strict antenna deck included, and `signoff/pending` is empty. The
clock transition check, which is newer than `4d70481`, ran on the same layouts at
`abfb0ac` and passes: no clock pin at either level is over the SDC's clock-path limit
of 0.43 ns. The figures below come from that run (runs/release_run.rst). `ID` still
reads `0x504D5203`, as in releases 1.4 to 1.6, since the function did not change, so the
register cannot tell the four releases apart.

* `pmr_tap`: SIGNOFF PASS (29 classes). Die area 1,279,555 um2 (2,769.6 by 462.0 um)
  against its goal of 1,279,600 um2. Setup +0.025 ns at slow and hold +0.083 ns at fast,
  in both modes; in shift, with `scan_en` timed, setup +13.675 ns. No pin over a limit
  (worst transition 0.779 ns against 0.87; worst clock pin 0.250 ns against 0.43).
  Static IR drop 0.120%. Mutants 86.7% and 95%, coverage 99.3% of lines and 98.4% of
  branches.
* `pmr_top`: SIGNOFF PASS (30 classes). Setup +0.232 ns at slow, hold +0.054 ns at fast;
  shift setup +5.753 ns on the partitions' views. No router or deck DRC violation, LVS
  clean, no pin over a transition, capacitance or fanout limit (worst transition 0.762 ns
  against 0.87; worst clock pin 0.257 ns against 0.43, flat with the partitions).
  Static IR drop 0.228% (VSS) and 0.076% (VDD). Mutants 90% and 90%, coverage 99.2% and
  98.4%. Die 3,356.64 by 2,097.90 um, as in release 1.4.
* Own checks on the run's layouts: scan shift through all 40 chains (69,073 bits),
  four-state, the sky130 netlist on the bench, flat timing in both modes at both corners
  (scan enable setup in shift +1.920 ns at slow), the clock transition at every clock
  pin of both levels, the floorplan targets and the clock report, the spare check, the
  version check (`0x03`), the hand-off views and the strict antenna deck (one gate of
  the partition's profile bank at 207.6 against 200, inside the allowance, and no gate
  of the top's own) pass.

The integration notes (`doc/integration.rst`) carry this run's figures from its hand-off.

### Changes from release 1.6

* The partition's clock port drives an `sg13g2_buf_16` beside its pin, and that buffer a
  second one halfway to the tree's root, about 1,360 um of wire from the pin (Partition
  floorplan, section Pins). The inputs of the two buffers and of the root read
  0.056, 0.182 and 0.096 ns at slow.
* `make clock-transition` times every clock pin of both levels against the SDC's
  clock-path limit, which neither the installed sign-off command nor OpenSTA's own slew
  check applies, and is one of `make signoff`'s own checks.
* The partition's setup at slow went from +0.169 to +0.025 ns, on a path into the
  profile bank's data input through three hold delay cells; the top's from +0.464 to
  +0.232 ns. Flat timing meets the scan enable's setup in shift by 1.920 ns (release
  1.6: 1.040 ns).
* The top's ECO buffered no partition output at the fence, since no pin was over its
  transition limit or the ECO's target after routing.

### Release 1.6

**Release 1.6 is commit `c50380d`, the layout of both levels that `make signoff` built at
`73966b0`, with the top's ECO run again at `4631cc3` on the same routed top**
(runs/release_run_c50380d.rst). The sign-off command gave SIGNOFF PASS at both levels on
its layouts, with and without `--release`, and every own check passed. In its partition
the clock port's `sg13g2_buf_4` drove the tree's root directly, through about 1,360 um of
wire; a build of that partition reads 0.586 ns at the root's input at slow, over the
SDC's clock-path limit of 0.43 ns (runs/release_run.rst, Clock transition).

#### Changes from release 1.5

* A port gate of the partition with no free site beside it for its diode moves up to
  120 um, where release 1.5 allowed 60. Every gate that a partition input drives now has
  a diode of its own, and release 1.5's gate over the strict deck's allowance, behind
  `cfg_coef_wdata[14]`, is gone (runs/antenna_strict.rst).
* The top's ECO holds each buffer that it puts behind a partition output within 20 um
  of its spot at the fence's edge beside the partition's pin, where a site there is free
  of fixed cells and of cells on the partitions' nets, and buffers a net once
  (runs/eco.rst). The legalizer had moved such buffers up to 160 um away. On this run's routed top the ECO of
  release 1.5's flow left two pins at 0.880 ns against their limit of 0.87 ns, and
  sign-off failed on them.
* The partition's setup at slow went from +0.157 to +0.169 ns and the top's from +0.235
  to +0.464 ns. Flat timing meets the scan enable's setup in shift by 1.040 ns, where
  release 1.5 met it by 4.149 ns (Open, below).

### Release 1.5

**Release 1.5 is commit `6e6df95`, the layout of both levels that `make signoff` built at
`105fe19`** with a diode beside each gate that a partition input drives
(runs/release_run_6e6df95.rst). The sign-off command gave SIGNOFF PASS at both levels on
its layouts, with and without `--release`. The strict antenna deck failed on one gate
inside `u_tap0`, the hold delay cell of `cfg_coef_wdata[14]`, at 309.5 against 200, one
of 12 port gates that global route had left without a diode.

### Release 1.4

**Release 1.4 is commit `88358c2`: version `0x03`, a new layout of both levels.** It
mended five RTL defects at the ports and registers and timed the scan enable in shift
(runs/release_run_88358c2.rst). The sign-off command gave SIGNOFF PASS at both levels on
its layouts, with and without `--release`. Two own checks failed: flat timing in shift
missed the scan enable's setup by 2.118 ns, and the strict antenna deck found two gates
inside a partition at 1.23 and 1.33 times their limit.

#### Changes from release 1.3

* A partition's coefficient read carries its half select with it, so a request that
  follows within the read's latency no longer gives it the other half. The partition's
  own bench (`tb/tap_tb.sv`) checks back-to-back reads and writes at its ports.
* A line start that a tap ignores with run clear leaves the tap idle, so `TAP_IDLE`,
  `ALL_IDLE` and coefficient accesses are not disturbed by it.
* Every `STEP` write whose value is clamped sets `STEP_CLAMPED`, also a write of the value
  already held.
* The line close counts only reports sent since the top's last message, so a late
  line's reports no longer close the next line early after a message between closes.
* The core reset passes a second synchronizer pair (`u_core_reset_late`) and takes
  effect four `clk` edges after `rst_n` falls, and the register port's readies are low
  at every AXI edge after the core reset takes effect, so no transfer is accepted into
  a core in reset (interface document, Reset of the core domain alone).
* The shift mode times `scan_en`: its case analysis is lifted at both levels and in the
  delivered SDCs, and `make flat-sta` reports the enable's worst setup and hold in shift
  and fails if no path from `scan_en` is timed. The partition meets it (shift setup
  +13.561 ns at slow, hold +0.071 ns at fast). Flat, the block misses it: setup
  -2.118 ns at slow over 13,647 scan enables (hold +0.084 ns at fast), since the top's
  enable reaches the partitions through a chain of single buffers.
* `STATUS` bit 5 `EVENT_PENDING`, made by metal alone in release 1.3, is in the RTL, and
  `ID` reads `0x504D5203`.
* The partition is 2,769.6 by 462.0 um (release 1.3: 2,764.8 by 462.0 um), since the two
  flip-flops of the first item take the width needed at 52% over a 4.8 um step. The top
  keeps its 3,356.64 by 2,097.90 um outline.

Each defect has a case in the bench that fails on the RTL before its mend (commit
`ae2d2a4`) and passes after it.

### Release 1.3

**Release 1.3 is commit `0d1c64e`: version `0x02`, a metal-only revision of release
1.2** that added `STATUS` bit 5 from 12 spare cells beside the read multiplexer, with
every base layer of release 1.2 (runs/release_run_0d1c64e.rst, runs/metal_eco.rst). Its
patches, patch list, stages, base-layer digests and mask comparison stay in `eco/`, with
its sign-off configuration `signoff/pmr_top_v02.toml`. They apply to release 1.2's layout
and are outside this build and CI; `make signoff` at `0d1c64e` runs them.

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

* The profile bank's 14 address and enable inputs and five of its data inputs
  (`A_DIN[17]`, `[18]`, `[20]`, `[21]` and `[23]`) have no diode of their own, since no
  free site lies within 100 um of them. The strict antenna deck finds one gate of the
  bank, of two fingers, at 207.6 against 200, inside the allowance; the gate was not
  traced to its pin.
* The partition meets setup at slow by 0.025 ns, on a path into the profile bank's data
  input `A_DIN[15]` through three hold delay cells that global route put there (release
  1.6: +0.169 ns).
* The installed sign-off command does not hold clock pins to the SDC's clock-path
  transition limit, and nor does OpenSTA's own slew check (`report_check_types
  -max_slew`). `make clock-transition` stands in for both levels (Building and testing,
  below).
* The top's ECO holds a fence buffer behind a partition output within 20 um of its spot
  only where a site is free there, and otherwise leaves it to the legalizer; the cells
  that make way may move, clock buffers among them (runs/eco.rst). This release's ECO
  needed no such buffer.
* No second build from empty was made at `4d70481`, so the layout's repeatability was
  not checked. The clock transition check ran on the run's layouts at `abfb0ac`, not in
  a `make signoff` of its own.
* The scan enable into the partitions is timed only flat, since the partitions' views
  carry a hold arc on `scan_en` but no setup arc, so the top's flow buffers it without
  its 20 ns budget. Release 1.7 meets it by 1.920 ns, release 1.6 by 1.040 ns, release
  1.5 by 4.149 ns, and release 1.4 missed it by 2.118 ns, with no change to the enable's
  flow between them.
* The delivered LEF of `pmr_top` carries no antenna values, and the top's own input ports
  drive their port buffers with no diode beside them, so the chip's antenna check cannot
  see the gates behind those ports. The inputs wired straight to the partitions reach
  gates that have diodes.
* Of the logic that release 1.4 changed, the sign-off command's draws reach only the run
  condition of a busy line start (partition mutant 92, caught by the idle case). For the
  rest, each change's bench case, seen failing on the RTL before it, stands in.
* Standard cells are written twice into the top's GDS (the kit's library and the
  partition's GDS both carry them, and the merge joins cells of one name). The shapes
  coincide, so the masks are unaffected.

The figures below come from release 1.7's run (runs/release_run.rst); "release run"
means that run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Input throughput | 8 pixels per cycle, 920 Mpixel/s | 8.0 pixels per cycle, 920 Mpixel/s | bench `workload`, release run, top's sign-off |
| Pixel latency | at most 16 cycles | 13 cycles | same |
| Line loop, last pixel to the next line's phase | at most 40 cycles without contention | 36 cycles | same |
| Coverage | 90% of lines and branches | 99.2% and 98.4% | same |
| Mutants caught | 85% of 30, 70% of 20 in control logic | top 90% and 90%, partition 86.7% and 95% | release run, each level's sign-off, and runs/function.rst; four more proved equal (`make formal`) |
| Partition cells (planned 17,000) | at most 34,000 | 16,945 at `TAPS` 4 | release run, partition synthesis; runs/pmr_tap/synthesis.rst |
| Top cells of its own (planned 13,000) | at most 26,000 planned, 39,000 synthesized | 28,190 without buffers and ties | release run, `make top-synth` |
| Core clock, slow corner with OCV, partition | 8.695 ns | +0.025 ns | release run, partition sign-off |
| Hold, every mode and corner, partition | no negative slack | +0.083 ns (fast) | same |
| Transition, partition | 0.87 ns data, 0.43 ns clock | every pin within, worst 0.779 ns against 0.87 ns; every clock pin within, worst 0.250 ns at slow | release run, partition sign-off; `make clock-transition` |
| Core clock, slow corner with OCV, top | 8.695 ns | +0.232 ns, hold +0.054 ns at fast and +0.233 ns at slow | release run, top's sign-off |
| Scan shift, 40 ns, flat across the hierarchy | no negative slack | setup +1.920 ns at slow on the scan enable; hold +0.285 ns at fast on it | release run, `make flat-sta` |
| Transition, top | 0.87 ns data, 0.43 ns clock | every pin within, worst 0.762 ns at a diode on a partition input; every clock pin within, worst 0.257 ns at slow, flat with the partitions | release run, top's sign-off; `make clock-transition` |
| Clock arrival of each register group against the partitions' registers | at most 0.5 ns, 1.0 ns for the deliberately delayed gated trees | worst 0.289 ns (the partition's registers, slow); delayed tree 0.271 ns | release run, `make targets` |
| Die area | at most 7,042,000 um2 top, 1,279,600 um2 partition | 7,041,895 um2 top, 1,279,555 um2 partition | release run, each level's sign-off |
| Outline | about 1.6 to 1 | 3,356.64 by 2,097.90 um | `make top-floorplan` |
| Partition utilization | 52% of free rows at the start, -2 to +8 points once placed | 51.8% at the floorplan; 59.8% placed (60.6% with the spares) | doc/floorplan.rst; release run, `make targets` |
| Top's fenced logic | 58% of free rows at the start | 58.0% at the floorplan, 63.7% placed (64.7% with the spares); 73.5% after the repairs of global route on a build with the release 1.0 partition | release run, `make targets`; scripts/fence_density.tcl, runs/pmr_top/placement_density.rst |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.120% (VDD), 0.100% (VSS); top 0.076% (VDD), 0.228% (VSS) | release run, each level's sign-off |
| sky130 reference synthesis | maps clean, at most 162,000 cells | clean, 55,164 cells without buffers and ties | `make sky130-synth` at `88358c2` |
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
(`make flat-sta`), the transition at every clock pin against the SDC's clock-path limit
(`make clock-transition`), which the installed sign-off command does not hold clock pins
to, the floorplan targets and clock report that the sign-off command does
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
| `make clock-transition` | the transition at every pin of the clock network against the SDC's clock-path limit of 0.43 ns, at each level in both modes at the three corners: the partition alone with the SDC's driving cell on its clock port, the top flat with its partition copies; it lists each clock's entry from its port to the tree's root, and fails on a pin over the limit, on an SDC with no clock-path limit, or where OpenSTA's own slew check lists a clock pin over its limit that the count misses (that check does not apply the clock-path limit, and on a layout of commit `3b92b6d` listed no clock pin where this one found two at 0.586 ns; runs/release_run.rst, Clock transition) |
| `make flat-sta`, `clock-report`, `targets` | flat timing of the hierarchy in both modes at slow and fast, with the scan enable's worst setup and hold in shift (failing if no path from `scan_en` is timed), register clock arrivals per level, and the floorplan targets on the final databases |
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
| `tb/`, `tests/` | the self-checking testbench, the partition's bench at its own ports, the four-state and scan shift benches, the vector generator with the generated cases, and the mutant proofs (`tests/formal/`) |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | the flow library of each level, driven by make |
| `scripts/` | floorplan target checks, the scan chain tracer, flat timing, the trace compare, a partition GDS swap into a routed top for antenna trials, the base-layer digests and mask comparison, the length of changed-net wire beside a given net, and generators |
| `eco/` | release 1.3's metal-only revision of release 1.2 (version `0x02`): the patches to a copy of the RTL, model and bench, the planted fault, the spare-cell patch list, its apply and routing stages, the base-layer digests of release 1.2 and the mask comparison, with its sign-off configuration `signoff/pmr_top_v02.toml`. They apply to release 1.2's layout and are outside this build and CI; they run with `make signoff` at release 1.3's commit, `0d1c64e` |
| `signoff/` | sign-off configurations, limits and the pending list |
| `runs/` | run records, layout pictures and report excerpts |
