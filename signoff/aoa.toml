# Sign-off of the angle-of-arrival validator, one level

include = ["signoff/aoa.limits.toml", "signoff/aoa.power.toml", "signoff/aoa.common.toml"]
design = "design.json"

[files]
synth = "build/aoa/results/synth.v"
def = "build/aoa/results/final.def"
gds = "build/aoa/results/final.gds"

# committed views against the ones that make has just built
[[rebuilt]]
committed = "views/aoa/aoa.lef"
built = "build/aoa/views/aoa.lef"

[[rebuilt]]
committed = "views/aoa/aoa_*.lib"
built = "build/aoa/views/aoa_*.lib"

[[rebuilt]]
committed = "views/aoa/aoa_*.sdc"
built = "build/aoa/views/aoa_*.sdc"

[[rebuilt]]
committed = "views/aoa/aoa_pins.txt"
built = "build/aoa/views/aoa_pins.txt"

[[allow]]
what = "unread_input"
names = ["dsc_reserved"]
reason = "the descriptor's reserved field is read only from the first late change on"
