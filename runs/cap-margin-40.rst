cap-margin-40
-------------

Sign-off still found 7 pins over the 300 fF capacitance limit at the slow
corner (worst 308 fF), all on long nets that repair had judged by the flow's
wire estimate. The repair's capacitance margin was raised from 30% to 40%
to leave room for the extraction. It made things worse: 29 pins over (worst
418 fF), and 40 in a second try, because the extra buffers lengthened other
nets after legalization. The margin went back to 30%, which gave 13 pins
over (worst 342 fF) on the next layout, listed as pending at the time.
The fix named then, a repair pass on the routed database with extracted
wires and a split of the capture's sample registers per bank, since those
registers drive loads across the die, is the run route-repair.
