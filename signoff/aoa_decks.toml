# The whole rule deck of the base: the kit's main and extra DRC rules
# and its density rules, on the filled GDS. A run of record of the drc check
# alone, started by 'make decks-base' and never with --release, which leaves the
# extra rules out over 10,000 cells. The other checks are the release
# configuration's (signoff/aoa.toml).

include = ["signoff/aoa.limits.toml", "signoff/aoa.power.toml", "signoff/aoa.common.toml"]
# The latch-up part LU.c of the extra rules ran past 100 minutes without
# ending in both earlier runs; sign-off gives one part of a large die 180
# minutes, and patience = 2 doubles that.
patience = 2
name = "aoa-decks"
design = "design.json"

[files]
synth = "build/aoa/results/synth.v"
def = "build/aoa/results/final.def"
gds = "build/aoa/results/filled.gds"

[decks]
extra_rules = true
density = true
