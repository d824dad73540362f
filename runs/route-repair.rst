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

The one pin left was the root buffer of a clock tree, which repair does not
touch: ``_001521_`` is the gated clock of the capture's sample slot 3, and its
root drove two branches at x = 595 um and x = 3,015 um, one for each macro
bank. The capture unit now has one clock gate a slot for each bank (rtl
change), so no gated clock net spans the die.

The first try of the stage extracted the wires without ``-for_timing``; the
repair then saw no wires (the layout tool says so) and inserted one buffer.
