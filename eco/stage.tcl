# One functional ECO on a routed database, from its edit list to fill
# Reads $ECO_START and $ECO_EDITS, and writes to $ECO_RESULTS and $ECO_REPORTS.

set ::env(RESULTS) $::env(ECO_RESULTS)
set ::env(REPORTS) $::env(ECO_REPORTS)
source flow/load.tcl
source eco/lib.tcl

# Hold ends under 0.06 ns are aimed at 0.09. Sign-off read a new register's
# path from a port 0.036 ns worse than the flow's extraction at the fast
# corner, routing took up to 0.02 ns from the repair's estimate, and the
# base's ends all lie above 0.06.
set eco_hold_margin 0.06
set eco_hold_beyond 0.03
file mkdir $results $reports

proc step {name body} {
  set start [clock milliseconds]
  uplevel 1 $body
  puts [format "step %s: %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

step read {
  read_db $::env(ECO_START)
}

# constraints with the tree built, and the routed wires extracted
step timing {
  set ::clock_tree_built 1
  source flow/timing.tcl
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $signal_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  eco::start
}

step edits {
  source $::env(ECO_EDITS)
}

step place {
  eco::place_new
}

step stitch {
  eco::stitch_new_flops
}

step repair {
  eco::repair_touched
}

step route {
  eco::route_touched
}

# The first repair sees the new nets through estimates. Up to three more
# rounds of repair and routing work on the extracted wires, on which a load,
# a slew or a hold slack can come out worse, until a repair changes nothing.
# A buffer that a round adds drives a net of estimates again, which the
# next round sees routed.
step routed {
  for {set round 1} {$round <= 3} {incr round} {
    set changed [eco::repair_touched]
    eco::note "repair round $round on the routed wires changed $changed cells"
    if {!$changed} break
    eco::route_touched
  }
}

step report {
  set faults [eco::report $reports/eco.txt]
}

# Fill, the final database, DEF, netlist and timing reports come from the
# base's fill stage, run on this ECO's routed database.
step fill {
  write_db $results/route_repair.odb
  exec [info nameofexecutable] -exit -threads [thread_count] flow/fill.tcl >@ stdout 2>@ stderr
}

if {[llength $faults]} {
  puts "ECO FAIL: [join $faults {, }]"
  exit 1
}
puts "ECO PASS: see $reports/eco.txt"
