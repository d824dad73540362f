# Global route, timing repair on the routes, antenna diodes

source flow/load.tcl
read_db $results/cts.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A route that leaves no congestion markers writes no report, or else writes
# the markers of an earlier route still in the database (such as the
# placement's estimate) as its own. Old markers and reports go before each
# route.
set congestion_report $reports/global_route_congestion.rpt
proc clear_congestion {report} {
  file delete -force $report
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
}

clear_congestion $congestion_report
global_route -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing

# Repairs move and add cells, whose nets are routed again at the end.
global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Buffers from the timing repair can load their nets past the limits again.
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
detailed_placement
clear_congestion $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {![file exists $congestion_report]} {
  set channel [open $congestion_report w]
  puts $channel "no congestion markers"
  close $channel
}

repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

# reports, with the test pins held as in functional mode
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max > $reports/global_route_slack.txt
report_tns -max >> $reports/global_route_slack.txt
report_worst_slack -min >> $reports/global_route_slack.txt
report_tns -min >> $reports/global_route_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -format end -sort_by_slack > $reports/global_route_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1 -format end -sort_by_slack > $reports/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt
report_design_area > $reports/global_route_area.txt

write_db $results/global_route.odb
