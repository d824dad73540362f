# Wires that the fill must keep clear of: every data net on a path whose
# setup slack at the scenes of the slow corner, with a first fill drawn as a
# grounded net, is under fill_critical_slack. The fill stage then keeps its
# second fill further from these wires (flow/fill_gds.py, --keepout).
#
# FILL_BOXES: the first fill's rectangles; FILL_CRITICAL: the file to write,
# one wire rectangle a line, layer and corners in database units, and beside
# it FILL_CRITICAL.nets with the nets' names.

source flow/load.tcl
source flow/fill_net.tcl
source flow/fill_settings.tcl
read_db $results/final.odb
puts "fill_critical: [draw_fill_net $::env(FILL_BOXES)] metal rectangles on net FILL"

set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rcx_rules
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max

set block [ord::get_db_block]
# A net is critical when the worst setup slack through any of its pins is
# under the bound: every path under it, not only each endpoint's worst.
array set critical {}
set pins 0
set unfound 0
foreach dbnet [$block getNets] {
  if {[$dbnet getSigType] ne "SIGNAL" || [$dbnet isSpecial]} { continue }
  set net [get_nets -quiet [$dbnet getName]]
  if {$net eq ""} { incr unfound; continue }
  set worst ""
  foreach pin [get_pins -quiet -of_objects $net] {
    set slack [get_property $pin slack_max]
    incr pins
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  if {$worst ne "" && $worst < $fill_critical_slack} { set critical([$dbnet getName]) $dbnet }
}
if {$pins == 0} { error "no pin slack was read" }
if {$unfound > 0} { error "$unfound signal nets of the database are not found by the timer" }

set stream [open $::env(FILL_CRITICAL) w]
set rectangles 0
foreach name [lsort [array names critical]] {
  set wire [$critical($name) getWire]
  if {$wire eq "NULL" || $wire eq ""} { continue }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} { continue }
    puts $stream "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    incr rectangles
  }
}
close $stream
set stream [open $::env(FILL_CRITICAL).nets w]
foreach name [lsort [array names critical]] { puts $stream $name }
close $stream
puts "fill_critical: [array size critical] nets with a pin under $fill_critical_slack ns, $rectangles wire rectangles"
