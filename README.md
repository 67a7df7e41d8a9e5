# Tomar-PMR

Tomar-PMR is the pitch-matched resampler and aligner of a reticle inspector's image front
end, on IHP SG13G2 at 115 MHz. It resamples every line of a four-tap line sensor so that
each cell of the reticle array spans a whole number of output pixels, and keeps the
resampling grid locked to the array from line to line. Four identical partitions
(`pmr_tap`, one per sensor tap, each with five SRAM macros) sit under the top level
(`pmr_top`), which holds the AXI4-Lite register port, the pitch estimator, the
phase-tracking loop and the output merge. It takes 8 pixels per cycle (920 Mpixel/s).

![pmr_top after detailed placement](runs/pmr_top/placed.png)

The block after detailed placement: the four partitions stacked on the west, the top's
fenced logic in the column east of them, and the process monitor's keep-out in the
north-east corner. The partition itself is drawn in runs/pmr_tap/path_fix.png.

## Status

The design is **not signed off**. The RTL of both levels is complete at full size and
passes the self-checking testbench, and both levels are placed. The partition has a
clock tree, a global route and a first detailed route to GDS that is not yet clean at its
east pins, and its first sign-off run is recorded in runs/pmr_tap/first_signoff.rst; the
top's tree, routing and the whole sign-off runs are still to come. Every open item is listed in
`signoff/pending` with its figure and cause. Figures marked as placed are taken on ideal
clocks and estimated wires, and rest on the SRAMs' Liberty views.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Input throughput | 8 pixels per cycle, 920 Mpixel/s | 8.0 pixels per cycle, 920 Mpixel/s | bench `workload`, `make function` |
| Pixel latency | at most 16 cycles | 13 cycles | bench `workload` |
| Line loop, last pixel to the next line's phase | at most 40 cycles | 35 cycles | bench `workload` |
| Partition cells (planned 17,000) | at most 34,000 | 16,927 at `TAPS` 4 | `make tap-synth`, runs/pmr_tap/synthesis.rst |
| Top cells of its own (planned 13,000) | at most 26,000 planned, 39,000 synthesized | 26,789 | `make top-synth`, runs/pmr_top/placement.rst |
| Core clock, slow corner with OCV, partition | 8.695 ns | placed, WNS +0.676 ns on ideal clocks | runs/pmr_tap/path_fix.rst |
| Core clock, slow corner with OCV, top | 8.695 ns | placed, WNS -0.143 ns on ideal clocks | runs/pmr_top/placement.rst |
| sky130 reference synthesis | maps clean, at most 162,000 cells | clean, 54,956 cells | `make sky130-synth`, runs/sky130/synthesis.rst |
| sky130 RTL on the top-level bench | same output as IHP | all ten runs pass, same figures | `signoff run signoff/pmr_top_sky130.toml --only lock,design,bench` |
| Partition utilization | 52% of free rows at the start | 52.0% at the floorplan, 58.1% placed | doc/floorplan.rst |
| Top's fenced logic | 58% of free rows at the start | 57.9% at the floorplan | runs/pmr_top/placement.rst |
| Outline | about 1.6 to 1 | 3,356.64 by 2,097.90 um | `make top-floorplan` |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.14% on its first routed layout; top not yet measured | runs/pmr_tap/first_signoff.rst |
| Setup and hold, every mode and corner | no negative slack | partition, extracted: setup +0.123 ns, hold -0.014 ns (func) and -0.069 ns (shift); top not yet measured | runs/pmr_tap/first_signoff.rst |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 90% and 90% | `make function`, runs/function.rst |

## Building and testing

The tools are the ones installed on the build machine: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 and sky130 kits in `$PDK_ROOT`, Python 3, and the sign-off
command `signoff`, which is the project's sign-off and is needed for the test command.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit cases (`make model-test`), the sign-off command's lock, design,
bench and mutant checks on the top level (`make function`), the partition's flow through
global placement with the flow and floorplan checks (`make ci-flow`), and the sign-off
command's early constraint checks on both levels.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates the bench's vectors in `tests/cases/` from the model |
| `make tap-synth`, `tap-floorplan`, `tap-place`, `tap-report` | partition flow stages, each saving its database under `build/` |
| `make tap-cts`, `tap-groute`, `tap-route`, `tap-gds`, `tap-abstract-final` | the partition's clock tree, routing, GDS and its timing views, one corner a session |
| `make top-floorplan`, `top-check`, `top-place` | the top's floorplan, its check and placement with the partition's views |
| `make top-synth` | the top level's synthesis, partitions as black boxes |
| `make sky130-synth` | the flat sky130 reference synthesis |

`build/` holds every generated file and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the floorplan, the design review and the port table |
| `rtl/` | shared RTL, one module per file; kit wrappers in `rtl/kit/ihp/` and `rtl/kit/sky130/` |
| `model/` | the bit-accurate reference model and its unit cases |
| `tb/`, `tests/` | the self-checking testbench, and its vector generator with the generated cases |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | the flow library of each level, driven by make |
| `scripts/` | floorplan target checks and generators |
| `signoff/` | sign-off configurations, limits and the pending list |
| `runs/` | run records, layout pictures and report excerpts |
