# Filler cells, final netlist, DEF and timing

source flow/load.tcl
read_db $results/route_repair.odb

# Plain fill only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# opens, dead ends and rings in the signal wiring
set wiring_faults [check_wiring]
set report [open $reports/final_wiring.txt w]
puts $report "wiring faults $wiring_faults"
close $report

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {sg13g2_fill_*} $results/final.v

# timing on the extracted wires, with the test pins held as in functional mode
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rcx_rules
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max > $reports/final_slack.txt
report_tns -max >> $reports/final_slack.txt
report_worst_slack -min >> $reports/final_slack.txt
report_tns -min >> $reports/final_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -format end -sort_by_slack > $reports/final_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1 -format end -sort_by_slack > $reports/final_hold.txt
report_design_area > $reports/final_area.txt
