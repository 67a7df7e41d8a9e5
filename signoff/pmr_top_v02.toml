include = "signoff/pmr_top.limits.toml"
design = "build/v02/design.json"

# The release run signs off this top beside the own checks of both releases, so every
# tool's time-out is tripled.
patience = 3

# the specification's transition limit on data nets, which the SDC sets
[timing]
max_slew_ns = 0.87

# The patched copy's synthesis, and the layout of the metal-only patch on release 1.2's
# final top database.
[vars]
layout = "build/v02/layout"

[files]
synth = "build/v02/build/top_synth/pmr_top.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[frozen]
start = "build/pmr_top/final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "version 0x02 is made by metal and vias alone on release 1.2's top"

# The patch list's own nets: 12 new ones, the 11 EVENTS bits, 7 tie nets, and 4 nets of
# the read logic and the version. No cell moves or changes size. The version's four tie
# cells count as two added and two removed, since two of them gain their only connection
# and two lose it.
[[goal]]
figure = "nets_rerouted"
max = 34

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 2

[[mode]]
name = "func"
sdc = ["constraints/pmr_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pmr_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# The flow swaps every flop but the reset synchronizers for a scan flop and stitches the
# chains by location, so the RTL's scan outputs are tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The register port answers OKAY or SLVERR only, so bit 0 of each response is 0.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (00) or SLVERR (10); EXOKAY and DECERR are never given"

# Both resets enter two-flop synchronizers. In shift mode test_mode bypasses them, and
# the resets are timed inputs.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_first"]
modes = ["func"]
reason = "asynchronous core reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
to = ["u_axi_reset.stage_first"]
modes = ["func"]
reason = "asynchronous register-port reset into its reset synchronizer"

# scan ports in functional mode, where the chains are held by scan_en
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

# the partition's views from its routed database, each corner written in a session of its own
[[macro]]
name = "pmr_tap"
lef = "build/tap_pnr/results/ihp-sg13g2/pmr_tap/base/pmr_tap.lef"
gds = "build/pmr_tap/final.gds"
lib = { slow = "build/tap_pnr/results/ihp-sg13g2/pmr_tap/base/pmr_tap_slow.lib", typical = "build/tap_pnr/results/ihp-sg13g2/pmr_tap/base/pmr_tap_typ.lib", fast = "build/tap_pnr/results/ihp-sg13g2/pmr_tap/base/pmr_tap_fast.lib" }

# STATUS bit 5 without EVENTS bit 2, which only the registers run's directed cases hold alone
[[fault]]
patch = "eco/faults/drop_event.patch"
fails = "bench"
# the copied bench's vectors, which a copy of the full build leaves out by size
needs = ["build/v02/tests/cases/*"]
