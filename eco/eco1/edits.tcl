# First late change: the pulse window of each descriptor

# Window registers of the queue entries, the allow bit of the pulse tokens and
# the screening engines' allow inputs, copied from the changed netlist. The
# engines' allow logic is in the base already: only its input was tied high.
source $::env(ECO_CONES)

# the ties and gates that fed the engines' allow registers
eco::remove_dead
