# Synthesis of aoa at the slow corner
# Arguments: netlist, stages folder, report folder, then the RTL files in order.

lassign $argv netlist stages reports
set sources [lrange $argv 3 end]
set kit $::env(KIT)

set_thread_count $::env(THREADS)

# Liberty, with the SRAM's last so that the cells set the units. Scan flops
# are left to the flop swap after the floorplan, and tri-state, probe and
# spare clock-gate cells are kept out of the logic.
read_liberty -dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_dly* sg13g2_antennanp} \
  $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef $kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

read_rtl -top aoa {*}$sources

# Registers keep their names and stay even where constant or equal, so that
# the RTL check of sign-off can pair them, and no register holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/func.sdc

# A revision's proof netlist builds its operators as the base's synthesis
# did (SYNTH_LIKE names the base's record of them), so that its screening
# products have the base's structure and the checker can compare it with the
# revision's reference netlist. The record is written by every run.
if {[info exists ::env(SYNTH_LIKE)]} {
  synthesize -stages $stages -like $::env(SYNTH_LIKE)
} else {
  synthesize -stages $stages
}
report_choices > $reports/synth_choices.txt

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist
