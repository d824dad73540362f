# Extracted parasitics of a routed revision for the hand-off views, one file a corner

set kit $::env(KIT)
set results $::env(RESULTS)
set views $::env(VIEWS)

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $results/final.def

# The layout tool's own extraction read 2% more capacitance than this one, and
# setup slack at the slow corner came out 9 to 20 ps worse than sign-off's on
# two layouts. The views take the extraction that sign-off makes, so that the
# chip's flat timing of the block agrees with the block's own.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/aoa_raw.spef

# The rules are nominal only. Sign-off takes their capacitance times 1.12 at the
# slow corner and times 0.88 at the fast one, which the capacitance unit of each
# file carries. The write date becomes a fixed text, so that equal inputs give
# equal files.
foreach {corner scale} {typ 1 slow 1.12 fast 0.88} {
  set raw [open $views/aoa_raw.spef]
  set scaled [open $views/aoa_$corner.spef w]
  set dated 0
  while {[gets $raw line] >= 0} {
    if {[string match {\*DATE *} $line]} {
      set line {*DATE "not recorded"}
      set dated 1
    }
    if {$line eq "*C_UNIT 1 PF"} {
      puts $scaled "*C_UNIT $scale PF"
      break
    }
    puts $scaled $line
  }
  if {[eof $raw]} { error "$views/aoa_raw.spef has no capacitance unit of 1 PF" }
  if {!$dated} { error "$views/aoa_raw.spef has no write date ahead of its capacitance unit" }
  fcopy $raw $scaled
  close $raw
  close $scaled
}
file delete $views/aoa_raw.spef
