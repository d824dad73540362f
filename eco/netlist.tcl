# One late change applied to the previous revision's synthesized netlist
#
# Reads $ECO_NETLIST_START and $ECO_EDITS and writes $ECO_NETLIST. The edit
# list is the one that the stage applies to the routed database, so the
# revision's reference netlist keeps the structure of the previous one
# wherever the change does not reach.

source flow/load.tcl
read_verilog $::env(ECO_NETLIST_START)
link_design aoa

source eco/lib.tcl
set eco::logical 1
set eco::block [ord::get_db_block]
source $::env(ECO_EDITS)

write_verilog $::env(ECO_NETLIST)
puts "ECO NETLIST: [llength $eco::added] cells added, [dict size $eco::removed] removed"
