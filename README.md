# Tomar-PMR

Tomar-PMR is the pitch-matched resampler and aligner of a reticle inspector's image front
end, on IHP SG13G2 at 115 MHz. It resamples every line of a four-tap line sensor so that
each cell of the reticle array spans a whole number of output pixels, and keeps the
resampling grid locked to the array from line to line. Four identical partitions
(`pmr_tap`, one per sensor tap, each with five SRAM macros) sit under the top level
(`pmr_top`), which holds the AXI4-Lite register port, the pitch estimator, the
phase-tracking loop and the output merge. It takes 8 pixels per cycle (920 Mpixel/s).

![pmr_top after detailed routing](runs/pmr_top/routed.png)

The routed block's metals: the four partitions stacked on the west, the top's fenced
logic in the column east of them, and the process monitor's keep-out in the north-east
corner, crossed only by the TopMetal2 grid. The routed partition alone is drawn in
runs/pmr_tap/routed.png.

## Status

The design is **not signed off**. The RTL of both levels is complete at full size and
passes the self-checking testbench, its coverage and the mutant bars at both levels. The
partition `pmr_tap` is routed to GDS and gives SIGNOFF PASS in every class
(runs/pmr_tap/closure.rst). The top is routed to GDS on the partition's final timing
views, and its sign-off run fails on setup in the tracking loop (-0.963 ns), nine slew
misses, the partition's obstructions (its floorplan was made on the partition's
abstract from placement, which leaves four DRC markers and an LVS fault at the
partition's east edge) and the simulation of its netlists, where checks in the RTL
fire before the first reset (runs/pmr_top/routing.rst). Every open item is listed in
`signoff/pending` with its figure and cause, and the top's whole run ends SIGNOFF OPEN
with every other class passed. The RTL is not frozen: the tracking loop's
sums and the simulation checks still call for RTL changes.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Input throughput | 8 pixels per cycle, 920 Mpixel/s | 8.0 pixels per cycle, 920 Mpixel/s | bench `workload`, `make function` |
| Pixel latency | at most 16 cycles | 13 cycles | bench `workload` |
| Line loop, last pixel to the next line's phase | at most 40 cycles | 35 cycles | bench `workload` |
| Partition cells (planned 17,000) | at most 34,000 | 16,927 at `TAPS` 4 | `make tap-synth`, runs/pmr_tap/synthesis.rst |
| Top cells of its own (planned 13,000) | at most 26,000 planned, 39,000 synthesized | 27,021 without buffers and ties | `make top-synth` |
| Core clock, slow corner with OCV, partition | 8.695 ns | +0.440 ns at sign-off | `signoff run signoff/pmr_tap.toml`, runs/pmr_tap/closure.rst |
| Hold, every mode and corner, partition | no negative slack | +0.011 ns (slow, SRAM data input) | same run |
| Core clock, slow corner with OCV, top | 8.695 ns | -0.963 ns at sign-off, 65 endpoints in the tracking loop | `signoff run signoff/pmr_top.toml`, runs/pmr_top/routing.rst |
| Hold, every mode and corner, top | no negative slack | +0.031 ns | same run; flat timing +0.011 ns (`make flat-sta`) |
| sky130 reference synthesis | maps clean, at most 162,000 cells | clean, 54,937 cells without buffers and ties | `make sky130-synth` |
| sky130 netlist on the top-level bench | output identical to the IHP RTL | all twelve runs identical, cycle for cycle | `make sky130-bench` |
| Partition utilization | 52% of free rows at the start | 52.0% at the floorplan, 58.0% placed | doc/floorplan.rst, `make tap-check` |
| Top's fenced logic | 58% of free rows at the start | 57.9% at the floorplan, 64.0% placed | runs/pmr_top/placement.rst, `make targets` |
| Outline | about 1.6 to 1 | 3,356.64 by 2,097.90 um | `make top-floorplan` |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.130% (VDD), 0.101% (VSS); top 0.092% (VDD), 0.190% (VSS) | each level's sign-off run |
| Coverage | 90% of lines and branches | 99.3% and 98.3% | `make function` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | top 90% and 90%, partition 87% and 90% | `make function`, partition sign-off run, runs/function.rst |

## Building and testing

The tools are the ones installed on the build machine: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 and sky130 kits in `$PDK_ROOT`, Python 3, and the sign-off
command `signoff`, which is the project's sign-off and is needed for the test command.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit cases (`make model-test`), the sign-off command's lock, design,
bench, mutant and coverage checks on the top level (`make function`), the partition's flow
through global placement with the flow and floorplan checks (`make ci-flow`), the sign-off
command's early constraint checks on both levels, and the sky130 synthesis.

`make signoff` rebuilds both levels from the committed files to GDS, runs the sign-off
command on each level (writing each level's figures to `runs/signoff.csv`), the
project's own checks and the hand-off views, and fails at the end if any step failed. It
takes hours. The project's own checks are the scan shift simulation through every chain
(`make scan-sim`), the four-state simulation after reset (`make four-state`), the sky130
netlist against the IHP RTL (`make sky130-bench`), flat timing of the hierarchy
(`make flat-sta`) and the floorplan targets that the sign-off command does not measure
(`make targets`).

| Target | What it does |
|---|---|
| `make cases` | regenerates the bench's vectors in `tests/cases/` from the model |
| `make tap-synth`, `tap-floorplan`, `tap-place`, `tap-check`, `tap-report` | partition flow stages and its floorplan check, each saving its database under `build/` |
| `make tap-cts`, `tap-groute`, `tap-route`, `tap-gds`, `tap-abstract-final`, `tap-picture-final` | the partition's clock tree, routing, GDS, its timing views (one corner a session) and a picture of its metals |
| `make top-synth`, `top-floorplan`, `top-check`, `top-place` | the top's synthesis (partitions as black boxes), floorplan, its check and placement |
| `make top-cts`, `top-groute`, `top-route`, `top-gds` | the top's clock tree, routing and merged GDS |
| `make sky130-synth`, `sky130-bench` | the flat sky130 reference synthesis, and its netlist on the bench against the IHP RTL, cycle for cycle |
| `make four-state` | Icarus simulation of the top, four-state, with no control output unknown after reset |
| `make scan-sim` | traces every scan chain of both levels from the layout and shifts patterns through them in the gate netlists |
| `make flat-sta`, `clock-report`, `targets` | flat timing of the hierarchy in both modes at slow and fast, register clock arrivals per level, and the floorplan targets on the final databases |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels with a manifest, in `build/handoff/` |

`build/` holds every generated file and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the floorplan, the design review and the port table |
| `rtl/` | shared RTL, one module per file; kit wrappers in `rtl/kit/ihp/` and `rtl/kit/sky130/` |
| `model/` | the bit-accurate reference model and its unit cases |
| `tb/`, `tests/` | the self-checking testbench, the four-state and scan shift benches, and the vector generator with the generated cases |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | the flow library of each level, driven by make |
| `scripts/` | floorplan target checks, the scan chain tracer, flat timing, the trace compare and generators |
| `signoff/` | sign-off configurations, limits and the pending list |
| `runs/` | run records, layout pictures and report excerpts |
