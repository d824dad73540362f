# Plain constraints of one mode for the hand-off views, written from the
# routed revision with the tree built

set kit $::env(KIT)
set results $::env(RESULTS)
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)

define_corners slow typ fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner typ $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ $kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $results/final.odb

foreach corner {slow typ fast} {
  read_spef -corner $corner $views/aoa_$corner.spef
}

# The port budgets count from the mean clock arrival at the registers. With
# the tree built and all three corners loaded, each budget is written against
# the one register whose clock arrival lies nearest that mean at every corner,
# so the file needs none of the sign-off command's procedures.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set written $views/aoa_$mode.sdc.new
write_sdc -digits 6 $written

# With several corners loaded, write_sdc names the slow library in every
# set_driving_cell. The copy leaves the library out, so that a session at any
# corner takes the port buffer of its own library, as sign-off does.
set input [open $written]
set output [open $views/aoa_$mode.sdc w]
while {[gets $input line] >= 0} {
  regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
  puts $output $line
}
close $input
close $output
file delete $written
