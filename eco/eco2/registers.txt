# registers whose input cones are copied from the changed netlist

# element disable register and its write decode
u_regs.cfg_element_disable[*]*
