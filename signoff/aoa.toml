# Sign-off of the angle-of-arrival validator, one level

include = ["signoff/aoa.limits.toml", "signoff/aoa.power.toml", "signoff/aoa.common.toml"]
design = "design.json"

# The DEF that sign-off reads; make's fill-timing targets give fill_timing,
# in which the fill is drawn as a grounded net, for timing with fill.
[vars]
layout = "final"

[files]
synth = "build/aoa/results/synth.v"
def = "build/aoa/results/$layout.def"
gds = "build/aoa/results/filled.gds"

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

# The kit's extra DRC rules and its density rules run in signoff/aoa_decks.toml,
# a run of record of its own: a release of over 10,000 cells leaves the extra
# rules out, and the block draws no TopMetal2, whose density the chip supplies.
[decks]
extra_rules = false
