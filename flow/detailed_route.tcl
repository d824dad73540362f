# Detailed route and timing on the extracted wires

source flow/load.tcl
read_db $results/global_route.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

write_db $results/detailed_route.odb
