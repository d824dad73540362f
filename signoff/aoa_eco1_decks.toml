# The whole rule deck of the first late change: the kit's main and extra DRC rules
# and its density rules, on the filled GDS. A run of record of the drc check
# alone, started by 'make decks-eco1' and never with --release, which leaves the
# extra rules out over 10,000 cells. The other checks are the release
# configuration's (signoff/aoa_eco1.toml).

include = ["signoff/aoa.limits.toml", "signoff/aoa.power.toml", "signoff/aoa.common.toml"]
# The latch-up part LU.c of the extra rules ran past 100 minutes without
# ending in both earlier runs; sign-off gives one part of a large die 180
# minutes, and patience = 2 doubles that.
patience = 2
name = "aoa-eco1-decks"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/results/synth.v"
def = "build/eco1/results/final.def"
gds = "build/eco1/results/filled.gds"

[decks]
extra_rules = true
density = true
