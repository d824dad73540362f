# The routed database with its fill drawn as wires of one grounded net
# (flow/fill_net.tcl), written as the DEF from which sign-off's slack check
# times the wires with the fill's capacitance beside them.
#
# FILL_DB: the routed database; FILL_BOXES: the fill stage's rectangles;
# FILL_DEF: the DEF to write.

source flow/fill_net.tcl
read_db $::env(FILL_DB)
puts "fill_timing_def: [draw_fill_net $::env(FILL_BOXES)] metal rectangles on net FILL"
write_def $::env(FILL_DEF)
