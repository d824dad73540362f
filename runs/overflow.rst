overflow
--------

We rebuilt the base layout from the committed flow and settings. Global
routing's first route ended with 47 tracks over the adjusted capacity on 47
gcell edges, and the route after the stage's repairs with 131 tracks on 130
edges, which left 115 congestion markers for the overflow check::

  OVERFLOW FAIL: 115 congestion markers in build/aoa/reports/global_route_congestion.rpt
  comment: capacity:22 usage:24 congestion:2   bbox = (777.6000, 1735.2000) - (784.8000, 1742.4000)
  comment: capacity:7 usage:8 congestion:1     bbox = (14.4000, 806.4000) - (21.6000, 813.6000)

The channels are counted from the north, 1 to 5, in each bank. Sixty-seven
markers were vertical, in the west corridor beside ring 2's lower macros
(x = 14 and 29 um, y = 720 to 965 um). Forty-three were at the inner mouth of
the west bank's channel 2 (x = 778 to 842 um, y = 1,656 to 1,800 um), and the
other five single edges at the inner mouths of the west bank's channels 3
and 4 and at the east bank's inner edge.

Cause
~~~~~

A channel's own cells (its macros' DOUT, write-data and input registers and
the tie cells) take about 25% of it, and the rows are open at the placement
density of 0.60. Global placement filled the rest with the read column's
logic. Each ring's aligner stood in the channel of its two facing macros
(8 to 9% of channels 1, 3 and 4), and the pair units of the west bank's own
element pairs filled the inner end of channels 2 to 4 (13% of channel 4).
The capture's sample-word registers stood in channels 2, 3 and 5, near
their west ends (4 to 5% of each). In channel 2 the pair logic at the mouth
took the Metal3 and Metal5 tracks that the read data of rings 0 and 1 and
the sample words need to leave the channel. The sample-word registers in
the channels drew their inputs from the sample registers below the bank up
the west corridor: every net at the corridor's markers is a sample net of
the capture unit or one of its repair buffers. The route stage's repairs
then added 1,133 buffers and 2,444 hold buffers in and around those places,
which raised the count from 47 to 131.

The DOUT clock gates are not what crowds these edges. Each gate and its tree
of 16 buffers lie in their own channel, and of the 1,596 net entries at the
hot edges 47 were clock nets, 4 of them from DOUT gate trees. We did not
rebuild the layout from before the gates were split, so the step from 6 to
47 is not explained further here.

Fix
~~~

The placement stage now shapes the channels during global placement only:

* each macro's own cells, found as the registers and tie cells on its
  signal pins and the clock gates that feed only those registers (350 cells
  a macro), are held to the channel that its pins face;
* a partial blockage of 70% over each channel keeps other logic out;
* a lane 50 um wide at 20% along each bank's inner edge keeps the read
  column's cells off the vertical tracks there. The rings' lone macros and
  the capture's sample words cross between channels along that edge (68 to
  171 nets beside a macro), and the supply strap on TopMetal1 at the edge
  (x = 834.64 to 838.64 um in the west bank) leaves 9 of the 22 adjusted
  vertical tracks in the first gcell column.

All three are removed after global placement. The legalizer takes a partial
blockage for a full one. A first try that kept the channel blockages moved
cells by 33 um on average (916 um at most), and global routing then ended
with 21,030 tracks over. With the blockages and regions removed, the clock
buffers and hold delay cells of later stages still join the channels.

The global route stage also clears old congestion markers and its report
before each route. A route that leaves no marker writes no report, and the
route after the repairs would otherwise report the markers of the placement
stage's congestion estimate as its own. The first layout with no overflow
showed 7 such markers.

Steps, each run to global routing (overflow in tracks, first route and after
the stage's repairs). The table of runs lists the base, the first two changes,
the lane of 40 um and the last change as overflow-base, channel-blockage-kept,
channel-blockage-60, inner-lane-40 and overflow.

==============================================  ======  =======  ==========
Change                                          First   Repairs  Placed WNS
==============================================  ======  =======  ==========
base                                            47      131      +0.27 ns
channel blockages of 60%, kept in the database  21,030  \        -1.88 ns
blockages of 60% for global placement only      5       5        +0.22 ns
blockages of 70%                                6       14       +0.23 ns
lane of 40 um at 50%, outside the halo          1       1        -0.32 ns
own cells held to their channels                2       2        +0.05 ns
lane at 20%                                     1       1        +0.16 ns
lane of 50 um from the macro edge               0       0        +0.12 ns
==============================================  ======  =======  ==========

At 60% the placer pushed some write-data registers at the inner end of a
channel out beside the macro, whose wires then turned at the channel
corners. At 70% more of the aligners came back into the channels, which the
held own cells now leave no room for. The lane first started outside the
halo, which left the strip of channel rows between macro edge and lane open.
The placed WNS of -0.32 ns was one path from the capture to ring 2's write
row, repaired by the clock tree stage.

Results
~~~~~~~

After the change, on the whole flow to GDS::

  OVERFLOW PASS: no congestion marker in build/aoa/reports/global_route_congestion.rpt
  routed: setup 0.42 ns, hold 0.00 ns
  ROUTED PASS

=================================  ============================  ============================
Figure                             Before                        After
=================================  ============================  ============================
global routing, first route        47 tracks on 47 edges         none
after the stage's repairs          131 tracks on 130 edges,      none, no marker
                                   115 markers
placed WNS (slow, ideal clocks)    +0.27 ns, TNS 0               +0.12 ns, TNS 0
routed WNS / TNS, flow             +0.62 / 0 ns                  +0.42 / 0 ns
routed WNS / TNS, sign-off         +0.376 / 0 ns                 +0.177 / 0 ns
hold, flow                         +0.08 ns                      +0.005 ns (slow)
hold, sign-off                     +0.070 ns                     +0.021 ns (fast)
router DRC                         0                             0
standard cells and macros          4.46 mm2, 59%                 4.47 mm2, 59%
channels, other than own cells     up to 23% of a channel        1% and the clock buffers
                                                                 and hold delay cells
=================================  ============================  ============================

The sign-off figures after the change are from sign-off's slack and
electrical checks alone, which passed. The worst setup path is in the
solver (``u_solver.head_slot[2]`` to ``issue_phase[15]``), and the worst
hold is a macro's write data (``g_ring[5].u_ring.g_macro[1].din[28]`` at
fast), whose register now stands next to its pin. The sign-off figures before
are those of run signoff-60bf36a, whose flow and settings are the same as
the rebuilt base. The floorplan and clock checks pass on the new placement.

The routed netlist is proved equal to the synthesized one, the scan shift
simulation passes on all 16 chains, and sign-off's early checks pass on the
placed design.

Not checked: the whole sign-off run on this layout. The result also depends
on the placement draw. With another seed of global placement the same flow
ended with 2 tracks on 2 edges, both on element 2's traffic between its two
channels (one in the west corridor beside ring 2's middle macro, one in the
strap column at the inner corner of the bank's bottom channel), with placed
WNS +0.17 ns.
