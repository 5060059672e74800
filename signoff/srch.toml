include = "signoff/srch.limits.toml"
design = "design.json"

[files]
synth = "build/srch/synth/srch.v"
def = "build/srch/final/srch.def"
gds = "build/srch/final/srch.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
