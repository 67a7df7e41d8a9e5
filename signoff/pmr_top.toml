include = "signoff/pmr_top.limits.toml"
design = "design.json"

[files]
synth = "build/top_synth/pmr_top.v"
odb = "build/pmr_top/final.odb"
gds = "build/pmr_top/final.gds"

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
