# Sign-off of the angle-of-arrival validator, one level

include = ["signoff/aoa.limits.toml", "signoff/aoa.power.toml", "signoff/aoa.common.toml"]
design = "design.json"

[files]
synth = "build/aoa/results/synth.v"
def = "build/aoa/results/final.def"
gds = "build/aoa/results/final.gds"

[[allow]]
what = "unread_input"
names = ["dsc_reserved"]
reason = "the descriptor's reserved field is read only from the first late change on"
