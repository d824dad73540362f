# Hand-off views of a routed revision at one corner: the timing model, and at
# the slow corner also the abstract LEF. One corner a session, since a timing
# model written with several corners loaded takes the slow corner's
# clock-to-output for all of them.

set kit $::env(KIT)
set results $::env(RESULTS)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)

array set standard_cells {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set macros {
  slow RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C
  typ RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C
  fast RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C
}
read_liberty $kit/lib/$standard_cells($corner).lib
read_liberty $kit/lib/$macros($corner).lib
read_db $results/final.odb

# extracted wires of this corner
read_spef $views/aoa_$corner.spef

# functional constraints with the tree built, without port drivers and loads
# The sign-off constraints drive every input with a buffer and load every
# output. A model writer that folds them into the boundary arcs makes hold at
# the chip top look better than it is, so set_driving_cell and set_load are
# skipped while the constraints are read.
set ::clock_tree_built 1
rename set_driving_cell sign_off_driving_cell
rename set_load sign_off_load
proc set_driving_cell {args} {}
proc set_load {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename set_load {}
rename sign_off_driving_cell set_driving_cell
rename sign_off_load set_load
set_propagated_clock [all_clocks]

write_timing_model -library_name aoa_$corner $views/aoa_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/aoa.lef
}
