include = "signoff/pmr_tap.limits.toml"
design = "designs/pmr_tap.json"

[files]
synth = "build/pmr_tap/synth.v"
odb = "build/pmr_tap/final.odb"
gds = "build/pmr_tap/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pmr_tap.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pmr_tap.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# partition budgets, derived in the floorplan document from the top's budgets
[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10
