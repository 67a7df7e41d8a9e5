include = "signoff/pmr_top_sky130.limits.toml"
design = "designs/pmr_top_sky130.json"

[files]
synth = "build/sky130/pmr_top.v"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
