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
