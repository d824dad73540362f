# registers whose input cones are copied from the changed netlist

# pulse window of each queue entry
u_pulse_sequencer.u_queue.g_entry[*].window[*]*

# allow bit of the pulse tokens
u_pulse_sequencer.token[*][4]*

# the engines' allow inputs, tied high in the base
g_screen[*].u_engine.token_allow*
g_screen[*].u_engine.b_allow*
