route-repair
------------

A repair stage on the routed database (``flow/route_repair.tcl``) extracts
the routed wires, repairs loads and slews with a 20% capacitance margin,
legalizes only new and resized cells, and routes again the nets whose pins
changed. Sign-off's slack and electrical checks on each layout::

  before the stage                  13 pins over 300 fF at slow, worst 342 fF
  with the stage                    51 buffers, 41 cells resized, 65 nets routed again,
                                    router 0 violations; 1 pin over: clkbuf_0__001521_/X 321.1 fF,
                                    setup +0.208 ns, hold +0.072 ns
  with the capture gates split      71 buffers, 60 resized, 90 nets routed again;
                                    no pin over, setup +0.116 ns, hold +0.046 ns
  40 um corridors (whole run         1 pin over: clkbuf_0__001501_/X 310.2 fF,
  signoff-d589ab2)                  setup +0.151 ns, hold +0.058 ns
  DOUT gate for each macro          no pin over; setup -0.295 ns (one path)
  setup repair in the stage         no pin over; setup +0.376 ns, hold +0.070 ns

The one pin left was the root buffer of a clock tree, which repair does not
touch: ``_001521_`` is the gated clock of the capture's sample slot 3, and its
root drove two branches at x = 595 um and x = 3,015 um, one for each macro
bank. The capture unit now has one clock gate a slot for each bank (rtl
change), so no gated clock net spans the die.

The first try of the stage extracted the wires without ``-for_timing``; the
repair then saw no wires (the layout tool says so) and inserted one buffer.

The whole run on commit d589ab2 found one more clock root over the limit:
``_001501_`` is the DOUT gated clock of ring 4, whose one gate fed the DOUT
registers of three macros in two channels, and its root drove six branch
buffers across 640 um of the east bank. Each macro's DOUT registers now have
their own gate (rtl change).

The next layout met every electrical limit but missed setup by 0.295 ns on
one solver path, ``u_solver.issue_sub[0]`` to ``operand_b0[14]``, where the
flow's own extraction read +0.09 ns::

  1  114.6386  2.0498  1.7323  7.8409 v _144202_/Y (sg13g2_nand4_1)

A nand4_1 drove 114 fF of routed wire, so the slow corner's 1.12 times the
capacitance cost 0.39 ns on that one cell. The stage now also repairs setup
on the extracted wires, aiming 0.3 ns beyond the clock. That inserted 30
buffers and gave +0.376 ns in sign-off's slack check.
