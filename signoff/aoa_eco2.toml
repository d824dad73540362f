# Sign-off of the second late change (element disable), on the first revision's routed database

include = ["signoff/aoa.limits.toml", "signoff/aoa.power.toml", "signoff/aoa.common.toml"]
name = "aoa-eco2"
design = "build/eco2/design.json"

# The DEF that sign-off reads; make's fill-timing targets give fill_timing,
# in which the fill is drawn as a grounded net, for timing with fill.
[vars]
layout = "final"

[files]
synth = "build/eco2/results/synth.v"
def = "build/eco2/results/$layout.def"
gds = "build/eco2/results/filled.gds"

# committed views against the ones that make has just built
[[rebuilt]]
committed = "views/eco2/aoa.lef"
built = "build/eco2/views/aoa.lef"

[[rebuilt]]
committed = "views/eco2/aoa_*.lib"
built = "build/eco2/views/aoa_*.lib"

[[rebuilt]]
committed = "views/eco2/aoa_*.sdc"
built = "build/eco2/views/aoa_*.sdc"

[[rebuilt]]
committed = "views/eco2/aoa_pins.txt"
built = "build/eco2/views/aoa_pins.txt"

[[allow]]
what = "unread_input"
names = ["dsc_reserved[14]"]
reason = "bit 14 of the pulse window field is unused"

[frozen]
start = "build/eco1/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.cfg_element_disable*"]
reason = "the new registers are sinks of existing clock leaves"

# at most 300 cells added or moved
[[goal]]
figure = "eco_disturbance"
value = "cells_added + cells_moved"
max = 300

# The kit's extra DRC rules and its density rules run in signoff/aoa_eco2_decks.toml,
# a run of record of its own: a release of over 10,000 cells leaves the extra
# rules out, and the block draws no TopMetal2, whose density the chip supplies.
[decks]
extra_rules = false
