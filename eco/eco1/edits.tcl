# First late change: the pulse window of each descriptor

# Window registers of the queue entries, the allow bit of the pulse tokens and
# the screening engines' allow inputs, copied from the changed netlist. The
# engines' allow logic is in the base already: only its input was tied high.
source $::env(ECO_CONES)

# the ties and gates that fed the engines' allow registers
eco::remove_dead

# Each window input meets a buffer first, as every switching input of the
# base does, so that the four entries' registers hang on the buffer and not
# on the port.
for {set bit 0} {$bit < 16} {incr bit} {
  if {$bit == 14} continue
  set window_input [eco::net_of "dsc_reserved\[$bit\]"]
  eco::insert_before [eco::loads_of $window_input] eco1_reserved_${bit}_input sg13g2_buf_4 X \
    [list A $window_input]
}
