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

The design is **not signed off**. The RTL of both levels is complete at full size and is
frozen at commit `a990dbb`: later changes go in as ECOs. It passes the self-checking
testbench, its coverage and the mutant bars at both levels. Both levels are routed to
GDS from an empty build folder. The partition `pmr_tap` gives SIGNOFF PASS in every
class. In the last `make signoff` run the top's sign-off gives SIGNOFF OPEN, passing every class but
two (runs/pmr_top/closure.rst): setup misses by 0.153 ns on three AXI read-data registers fed
from the configuration bus over long wires, and one register output carries 308.6 fF
against the 300 fF limit, antenna diodes included. Of the project's own checks, the
scan shift simulation, the four-state simulation, the sky130 bench and the floorplan
targets pass. Flat timing carries the top's setup miss and a hold miss at the output
ports, and the clock report finds the top's own registers 0.726 ns from their mean,
against its window of 0.5 ns, where useful skew delays gated trees. Every open item is
listed in `signoff/pending` with its figure and cause.

The specification derives a die-area goal of 7.042 mm2 (3,356.64 by 2,097.90 um) from
the synthesized areas of the frozen RTL. The locked limits do not carry it yet.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Input throughput | 8 pixels per cycle, 920 Mpixel/s | 8.0 pixels per cycle, 920 Mpixel/s | bench `workload`, `make function` |
| Pixel latency | at most 16 cycles | 13 cycles | bench `workload` |
| Line loop, last pixel to the next line's phase | at most 40 cycles | 36 cycles | bench `workload` |
| Partition cells (planned 17,000) | at most 34,000 | 16,942 at `TAPS` 4 | `make tap-synth`, runs/pmr_tap/synthesis.rst |
| Top cells of its own (planned 13,000) | at most 26,000 planned, 39,000 synthesized | 27,313 without buffers and ties | `make top-synth` |
| Core clock, slow corner with OCV, partition | 8.695 ns | +0.076 ns at sign-off | `make signoff-tap`, runs/pmr_top/closure.rst |
| Hold, every mode and corner, partition | no negative slack | +0.074 ns (fast) | same run |
| Core clock, slow corner with OCV, top | 8.695 ns | -0.153 ns at sign-off, 3 endpoints (AXI read data) | `make signoff-top`, runs/pmr_top/closure.rst |
| Hold, every mode and corner, top | no negative slack | +0.036 ns (fast) | same run; flat timing -0.021 ns at the pixel output ports, with budgets from the mean of every register (`make flat-sta`) |
| Port skew at the top | at most 0.5 ns | 0.186 ns | same run |
| sky130 reference synthesis | maps clean, at most 162,000 cells | clean, 54,875 cells without buffers and ties | `make sky130-synth` |
| sky130 netlist on the top-level bench | output identical to the IHP RTL | all twelve runs identical, cycle for cycle | `make sky130-bench` |
| Partition utilization | 52% of free rows at the start | 52.0% at the floorplan, 58.0% placed | doc/floorplan.rst, `make targets` |
| Top's fenced logic | 58% of free rows at the start | 58.0% at the floorplan, 63.9% placed | `make targets` |
| Outline | about 1.6 to 1 | 3,356.64 by 2,097.90 um | `make top-floorplan` |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.137% (VDD), 0.101% (VSS); top 0.117% (VDD), 0.168% (VSS) | each level's sign-off run |
| Coverage | 90% of lines and branches | 99.2% and 98.4% | `make function` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | top 90% and 90%, partition 87% and 85% | each level's sign-off run, runs/function.rst |

The figures come from the sign-off runs and own checks of the layouts that commit
`37beacd` builds (`make signoff-tap`, `make signoff-top`, `make targets`, `make flat-sta`).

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
