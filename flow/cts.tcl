# Clock tree, the macros' early branch, and timing repair at both corners

source flow/load.tcl
read_db $results/placed.odb
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

set block [ord::get_db_block]

# The macro clock pins leave the core_clk net while the register tree is
# built, so that the tree does not balance them with the registers.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend macro_pins $pin
    $pin disconnect
  }
}

# Register tree. Leaves hold at most six sinks, the limit of the sequencer,
# screening, solver and register regions, so that every leaf keeps free sink
# slots for later changes.
clock_tree_synthesis -sink_clustering_size $leaf_sinks_dense -max_skew $clock_max_skew \
  -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]

# Macro branch
# The 18 macro clock pins hang from the core_clk port on a tree of their own,
# which runs about 1.0 ns ahead of the register leaves at slow. The DOUT
# registers then see the read data early, and the hold on the macro inputs is
# mostly covered.
set clock_net [[$block findBTerm core_clk] getNet]
set branch_net [odb::dbNet_create $block macro_clock]
set branch_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] macro_clock_root]
[$branch_root findITerm A] connect $clock_net
[$branch_root findITerm X] connect $branch_net
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
$branch_root setLocation [$port_box xMin] [expr {[$port_box yMax] + [ord::microns_to_dbu 20]}]
$branch_root setPlacementStatus PLACED

foreach pin $macro_pins { $pin connect $branch_net }
clock_tree_synthesis -clk_nets macro_clock -sink_clustering_size $leaf_sinks -buf_list $clock_buffers
detailed_placement
estimate_parasitics -placement

# The registers' mean and the macros' latest clock arrival at slow.
set ::clock_tree_built 1
proc macro_clock_lead {pins} {
  set latest 0.0
  foreach pin $pins {
    set name "[[$pin getInst] getName]/A_CLK"
    with_output_to_variable text { report_arrival -scene slow -digits 4 [get_pins $name] }
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set latest [expr {max($latest, $late)}]
    }
  }
  expr {[mean_clock_arrival core_clk slow] - $latest}
}

# Delay cells go in front of the branch until it leads by no more than the
# aim. Each step takes the longest delay cell that does not pass the aim by
# more than 0.1 ns, so that the lead is not overshot.
set lead [macro_clock_lead $macro_pins]
set added 0
while {$lead > $macro_clock_lead + 0.1 && $added < 8} {
  set excess [expr {$lead - $macro_clock_lead}]
  set cell [lindex $clock_delay_cells end-1]
  foreach {candidate delay} $clock_delay_cells {
    if {$delay <= $excess + 0.1} { set cell $candidate; break }
  }
  insert_buffer -buffer_cell $cell -load_pins [get_pins macro_clock_root/A] \
    -buffer_name macro_clock_delay -net_name macro_clock_delay
  incr added
  detailed_placement
  estimate_parasitics -placement
  set lead [macro_clock_lead $macro_pins]
}
puts [format "macro clock branch: leads the registers by %.3f ns at slow, %d delay cells" $lead $added]

# The port budgets now count from the mean register arrival.
source flow/timing.tcl

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# reports, with the test pins held as in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
report_clock_latency -scenes slow > $reports/cts_clock.txt
report_clock_skew -setup >> $reports/cts_clock.txt
report_clock_skew -hold >> $reports/cts_clock.txt
report_worst_slack -max > $reports/cts_slack.txt
report_tns -max >> $reports/cts_slack.txt
report_worst_slack -min >> $reports/cts_slack.txt
report_tns -min >> $reports/cts_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -format end -sort_by_slack > $reports/cts_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 50 -endpoint_path_count 1 -format end -sort_by_slack > $reports/cts_hold.txt
report_design_area > $reports/cts_area.txt

write_db $results/cts.odb
