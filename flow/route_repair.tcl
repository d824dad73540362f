# Electrical and setup repair on the routed wires, as an ECO on the routed database
#
# Before routing, repair judges loads and slews by estimated wires. Sign-off
# extracts the routed wires and reads the slow corner at 1.12 times the
# extraction rules' capacitance, so a few long nets come out over the 300 fF
# limit, and a weak driver on a long routed net can lose the clock. This
# stage extracts the routed database, repairs the drivers that are over the
# limits less a margin and the paths that miss the clock plus a margin,
# legalizes the new and resized cells with every other cell held in place,
# and routes again the nets whose pins changed or moved.

source flow/load.tcl
read_db $results/detailed_route.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_repair_before.txt

# every cell as it stands, and held in place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental
repair_design -cap_margin $routed_cap_margin -slew_margin $routed_slew_margin
repair_timing -setup -setup_margin $routed_setup_margin
detailed_placement

# new, resized or moved cells: their nets are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set touched [$net getName] $net
  }
}
# nets that lost a cell
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $touched [$net getName]]} continue
  foreach pin [$net getITerms] {
    if {![dict exists $before [[$pin getInst] getName]]} { dict set touched [$net getName] $net; break }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "route repair: $changed cells new, resized or moved, [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $reports/route_repair_congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# Rerouted nets can break the antenna rules again.
set antenna_nets [check_antennas -report_file $reports/route_antennas.rpt]
if {$antenna_nets eq "" || $antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
  check_antennas -report_file $reports/route_antennas.rpt
}
check_placement

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_repair_after.txt

write_db $results/route_repair.odb
