# Electrical repair and detailed placement, with the placed design's reports

source flow/load.tcl
read_db $results/scan_stitch.odb
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# Every port that switches meets a buffer first. buffer_ports passes over
# the asynchronous core reset, which gets its buffer by hand. The input
# buffers are kept from later repairs, which would otherwise remove some.
buffer_ports
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
  if {![llength [$net getITerms]] || [llength [get_clocks -quiet [$port getName]]]} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name "[$port getName]_input" -net_name "[$port getName]_input"
  }
  [[lindex [[$port getNet] getITerms] 0] getInst] setDoNotTouch 1
}

estimate_parasitics -placement
repair_design -cap_margin $cap_margin -slew_margin $slew_margin

# Setup repair on the placement's wire estimate with ideal clocks: drivers
# sized for their placed loads, and long input and reset nets buffered, so
# that the tree starts from a placement that meets the clock.
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

# reports, with the test pins held as in functional mode
estimate_parasitics -placement
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
report_design_area > $reports/placed_area.txt
report_worst_slack -max > $reports/placed_slack.txt
report_tns -max >> $reports/placed_slack.txt
report_worst_slack -min >> $reports/placed_slack.txt
report_tns -min >> $reports/placed_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -fields {fanout} > $reports/placed_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt

# congestion estimate
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/placed_congestion.rpt -verbose

write_db $results/placed.odb
write_def $results/placed.def
