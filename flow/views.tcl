# Hand-off views of the routed block for one corner: Liberty and SPEF, and
# at the slow corner also the abstract LEF. One corner a session, since a
# timing model written with several corners loaded takes the slow corner's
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

# functional constraints with the tree built
set ::clock_tree_built 1
source $kit/setRC.tcl
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# extracted wires
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/aoa_$corner.spef
read_spef $views/aoa_$corner.spef
write_timing_model -library_name aoa_$corner $views/aoa_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/aoa.lef
}
