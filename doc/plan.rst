Angle-of-arrival validator: specification
=========================================

The block checks the direction of each Mode S reply against the position that
the reply claims. It keeps the last 192 µs of samples from six antenna
elements, correlates the 15 element pairs over the pulses of each decoded
reply, drops pulses that overlapping fruit has garbled, and solves for two
direction cosines and an arrival time. A validator compares that direction
with the direction of the claimed ECEF position, less the spacecraft's own
position and rotated into the array frame, and sends one 64-bit report per
reply to the downlink formatter. The 264-bit bus from the demodulator bank to
the formatter passes through the block on its way south.

The block is hardened as one level, ``aoa``, in IHP SG13G2. What is seen at
the ports and registers is specified in the interface document
(Angle-of-arrival validator: interface); this document describes how the
block works inside, and is the reference for the bit-true model in
``model/``.

The two late changes are described beside the rules they change, in the
sections named First revision: pulse window and Second revision: element
disable. How they are built on the routed database is in the section Late
changes.

Clocks, modes and resets
------------------------

==============  =================  ================  ==================  ==================================
Clock           Period (func)      Period (shift)    Uncertainty setup   Domain
==============  =================  ================  ==================  ==================================
``core_clk``    6.25 ns (160 MHz)  50 ns             0.19 ns             capture, rings, datapath,
                                                                         registers, crossing bus
``fabric_clk``  12.5 ns (80 MHz)   50 ns             0.375 ns            AHB-Lite front end, interrupt
==============  =================  ================  ==================  ==================================

Hold uncertainty is 0.05 ns on both. The two clocks are asynchronous. The
only crossings are the AHB bridge request and acknowledge with their bundled
address, direction, write data and read data, the interrupt level, and the
core reset-status level. In functional mode ``test_mode`` and ``scan_en`` are
low. In shift mode both are high and both clocks run at 20 MHz.

``core_rst_n`` asserts asynchronously and is released through a two-stage
``reset_sync`` in the core domain, which ``test_mode`` bypasses. The second
stage resets only the bridge's core side and is the level that the fabric
side sees. Every other unit (the register block, capture, the sequencer, the
report queue, the solver, the validator, and each ring, pair and screening
engine) takes a registered copy of the second stage, 31 copies in all, which
assert with ``core_rst_n`` and all release one cycle after the second stage.
Each copy drives only its own unit's reset pins. With a single release net
the placed design's recovery paths ran through a chain of 36 buffers across
the die and missed the clock by 0.64 ns at the slow corner; with the copies
they are local. The bridge's core side takes no request before the fabric
side has seen the release through its ``sync_2ff``, at least two
``fabric_clk`` cycles later, so the register block is out of reset by then.
``fabric_rst_n`` is the AHB-Lite bus reset. The system releases it
synchronously to ``fabric_clk``, so the AHB front end takes it directly.
The fabric side sees the core's reset as a level through a ``sync_2ff``. The
core side needs no copy of the fabric reset, because a fabric reset clears
the bridge request, which the core side already follows through its own
synchronizer.

A reset of the core domain alone clears the ring pointers, the descriptor
queue, the running sums, the solver (calibration offsets included), the
validator tables, the report queue and every register. The fabric side
answers every AHB transfer with ERROR while it sees the core in reset. A
reset of the fabric domain alone clears only the AHB front end; the core
keeps processing. The bridge's bundled registers have no reset, so a reset on
one side never changes a bundle that the other side is sampling. While the
core is in reset ``dsc_ready``, ``pos_ready`` and ``rpt_valid`` are low.
Each reset must be held for at least 16 ``fabric_clk`` cycles (200 ns).

Sizing: two lanes
-----------------

``LANES`` is the number of samples per element per cycle that reach the pair
correlators. A pulse takes ``C = ceil(8 / LANES)`` cycles, so 4 at two lanes.
The correlator reads one pulse every C cycles, and a reply costs about
``116 C + 25`` cycles when long (``60 C + 25`` when short). The queue
calculation that fixes ``LANES = 2`` is kept in ``model/queue.py`` and is
summarized in the section on the descriptor queue below. At one lane, 8.6%
of long replies at 150,000 per second would wait longer than the ring keeps
them. At two lanes the correlator is 46% busy and none do.

Size
----

The first synthesis of the whole block, before scan, gave 123,661 cells
with 23,418 registers and 3.79 mm2 of area, of which 1.68 mm2 are the 18
macros. The frozen RTL gives 124,414 cells with 23,929 registers, after the
changes that the layout's reports called for (per-lane sums in the pair
correlators, reset copies, and clock gates per macro bank and per macro). The plan's figure of about 122,000 cells is therefore kept, with the
units distributed as below. The figures per unit come from synthesizing each
unit alone at 6.25 ns, so they are estimates that do not add up exactly to
the block's count.

=====================  =========  ===============  ====================================
Unit                   Instances  Cells each       Note
=====================  =========  ===============  ====================================
``capture``            1          620
``element_ring``       6          1,060            without its three macros
``pulse_sequencer``    1          2,600            descriptor queue included
``pair_correlator``    15         3,070
``screen_engine``      4          6,060 to 6,220   two complex products and a t Re X
                                                   product per engine
``solver``             1          26,000           input buffer and eight phase slots
                                                   are about 7,500
``validator``          1          11,280           geometry engine included
``report_queue``       1          1,060
``regs``               1          2,620
``ahb_bridge``         1          580
``xbus_pipe``          1          530
=====================  =========  ===============  ====================================

The solver and the screening engines are larger than planned (10,500 and
4,000). The solver keeps each reply's phases until it is validated, so that
every tightly validated reply updates the calibration, and it copies all
running sums at once so that the next reply can start. The pair correlators
are smaller than planned, so the total stays near the plan.

Floorplan
---------

The core is 3364.80 by 2245.32 um (ratio 1.50) inside a die of 3384.96 by
2268.00 um, with the long edges north and south. It holds the standard cells
of the first synthesis with scan flops (2.44 mm2) and the 18 macros
(1.68 mm2) at 55% utilization: (2.44 + 1.68) / 0.55 = 7.49 mm2, rounded up
to whole rows and sites (7.55 mm2). The outline is set in one place
(``flow/settings.tcl``).

At RTL freeze the design with scan flops has 2.482 mm2 of standard cells and
1.677 mm2 of macros. At 55% that asks for a core of 7.56 mm2, 3,368 by
2,245 um at 3:2. The outline above is within 0.1% of that area, starts at
55.1% utilization by the clock report, and is frozen: core 3364.80 by
2245.32 um, die 3384.96 by 2268.00 um, long edges north and south.

The macros stand in two banks against the west (elements 0 to 2) and east
(elements 3 to 5) core edges, each 40 um in from its edge so that a corridor
free of cells carries the north to south wires to the upper channels. A
bank holds nine macros from north to south, the three words of each element
in turn. A macro in R0 has its pins on its bottom edge and one in MX on its
top edge, so an R0 macro above an MX macro faces one channel, and the ninth
macro faces the channel below the bank. With 110 um channels and 5 um between
back-to-back macros a bank is 9 x 118.78 + 4 x 110 + 4 x 5.04 = 1,529 um tall,
plus the bottom channel. The channels hold the DOUT registers, the write
data registers, the hold delay cells and the tie cells. Channels of 80 um
overflowed global routing by about 14,000 tracks at their mouths, and 110 um
brought that to 173 tracks over the adjusted capacity, all on edges that
still had free tracks. With 30 um corridors the capture's sample wires to
the west bank's channels overflowed the corridor by up to 3 tracks an edge,
so the corridors are 40 um.

A channel's own cells fill only about a quarter of it. Left open during
global placement, the channels filled to the placement density with the
aligners, the bank's pair units and the capture's sample words, whose wires
then took the Metal3 and Metal5 tracks that the read data needs at the
channel mouths (47 tracks over the adjusted capacity on the layout of the
first sign-off). During global placement alone each macro's own cells (the
registers and ties on its signal pins, and the clock gates that feed only
those registers) are therefore held to the channel that its pins face, a
partial blockage keeps every channel below 70% density, and a lane of 50 um
at 20% runs along each bank's inner edge, where a TopMetal1 strap leaves 9
of 22 vertical tracks. Global routing then ends with no overflow. The
blockages and regions are removed before legalization, which would take a
partial blockage for a full one.

Pins follow the interfaces: samples and the test pins on the west edge below
the bank, descriptors, positions and ``xbus_in`` on the north edge, reports
and ``xbus_out`` on the south edge, ``core_clk`` and ``core_rst_n`` at the
south centre, and the AHB-Lite group, ``irq``, ``fabric_clk`` and
``fabric_rst_n`` on the east edge below the bank. Bit i of ``xbus_in`` and
``xbus_out`` share one x in the centre third, and a band of 40 um around each
edge keeps the two crossing-bus stages beside their pins. Signals route on
Metal2 to Metal5, the grid uses Metal5 and TopMetal1, and TopMetal2 belongs to
the chip.

Power grid
----------

Metal1 rails run along every row. TopMetal1 straps, 4 um wide every 100.8 um,
run north to south and are the block's supply pins. Over each macro, Metal5
straps 2 um wide every 12 um run east to west and cross the macro's Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). The rails reach TopMetal1
through via stacks at every strap, so the core needs no Metal5 straps of its
own and leaves Metal5 to the signals. Sign-off feeds the grid at the
crossings of the block's TopMetal1 straps with the chip's TopMetal2 straps, taken as
10 um wide every 100 um (1,508 points). The static drop must stay within 3%
of the supply on each rail.

Fill
----

The kit's density rules bound Activ, GatPoly, Metal1 to Metal5, TopMetal1
and TopMetal2, over the whole die and in every window of 800 by 800 um
(layout rules, sections 5.6, 5.9, 5.16 to 5.18, 5.22 and 5.25). The cells,
macros and wires alone leave Activ at 34.0% against the global minimum of
35%, Metal1 at about 28% and Metal2 to Metal5 at 15 to 18% against 35%, and
TopMetal1 at 9.2% against 25%. The fill stage (``make fill``) draws fill on
the kit's filler datatype in the block's top cell of each revision's GDS,
after the GDS is streamed from the routed database; the database holds no
fill. Sign-off's ``drc`` and ``lvs`` read the filled GDS.

Each layer is filled from a grid anchored at the die's origin: a grid square
takes the part of it that lies clear of the layer's keep-outs, less the
parts narrower than the layer's least width. Where two parts of the fill
meet at a corner, or come closer than the kit's least filler space (0.42 um
on Activ and Metal1 to Metal5, 3 um on TopMetal1) or narrower than its
least filler width (1 um, 5 um on TopMetal1), the shapes that hold the place
are dropped whole; ``scripts/fill_rules.py`` measures every fill against
those figures after each fill, and make fails on any shape that breaks
them. The fill in a square so depends only on the drawn shapes within a
keep-out distance of it and on the fill of the squares beside it.

=========  ===============  ====================  ========================================
Layer      Squares, pitch   Least width, spacing  Keep-outs
=========  ===============  ====================  ========================================
Activ      5 um, 6 um       1 um, 1 um            only where no cell lies: 1.1 um from
                                                  every cell's and macro's outline, which
                                                  holds its Activ (AFil.c1, 0.42 um),
                                                  GatPoly and Cont (AFil.c, 1.1 um) and
                                                  NWell (AFil.d, 1.0 um); 1 um from the
                                                  die's edge
Metal1     5 um, 5.6 um     1.2 um, 0.6 um        0.6 um from every drawn Metal1 shape;
                                                  over plain fill cells and empty places
                                                  only, 1 um clear of logic cells and
                                                  macros, whose own Metal1 nodes their
                                                  views time
Metal2-4   5 um, 5.6 um     1.2 um, 0.6 um        0.6 um from every drawn shape, signal or
                                                  supply (the kit's least is 0.42 um,
                                                  MFil.c); none over a macro, whose own
                                                  metal reaches Metal4, and 1 um clear of
                                                  it
Metal5     5 um, 5.6 um     1.2 um, 0.6 um        0.6 um from signal wires and from the
                                                  macro grid's straps, over the macros
                                                  too
TopMetal1  10 um, 13 um     5 um, 3 um            3 um from the grid's straps and the
                                                  die's edge (TM1Fil.b, TM1Fil.c)
=========  ===============  ====================  ========================================

Squares stay within the kit's largest filler width (AFil.a, MFil.a2: 5 um;
TM1Fil.a1: 10 um). GatPoly gets no fill: the cells and macros give it 22.8%
against its only rule, a global minimum of 15% (GFil.g), and every empty
place goes to Activ, whose minimum the cells alone miss. TopMetal2 belongs to
the chip and gets no fill; its density is the chip's (integration notes,
section Fill).

Fill adds capacitance to the wires beside it. The stage draws a first fill,
times the routed database with that fill drawn as a grounded net, and takes
the data nets of every path whose setup slack at the slow corner is under
0.50 ns at any of its pins in that session (sign-off's slow-corner RC and
derates take about 0.3 ns more). The second fill, the one in the GDS, keeps
3 um from those wires on their own layer, 1.5 um clear of their outline on
the layers just above and below, and 1 um on the layers two above and below,
within Metal1 to Metal5. A revision keeps clear of the previous revision's
critical wires too, so that its fill changes only near its edits and its own
new critical wires. With 2 um and 1 um, and only each endpoint's worst path
taken, one path of the first revision still missed setup by 17 ps with fill.

These keep-outs yield to density. The kit counts each metal in windows of
800 x 800 um, stepped by 400 um from the die's origin (MxFil.h: at least 25%
of each). Where the keep-outs at critical wires leave a metal under 26% in
a window (one point above the kit's minimum), every grid square wholly
inside that window takes the fill drawn with the three keep-outs scaled to
three quarters; then, for the windows still under 26%, to a half, a quarter
and none. The fill then lies nearer the critical wires in those windows
alone, and ``make fill-timing`` times it. The keep-outs of all three
revisions gather on Metal4 in the middle of the die, where the second
revision's fill left two windows at 23.45% and 24.05% before the relief.
After each fill, ``scripts/fill_density.py`` measures every metal window
and the die's global density, and make fails under the kit's minimums.

Clock tree
----------

``core_clk`` reaches about 23,400 registers and the 18 macro clock pins. Its
leaves hold at most 6 sinks everywhere, inside IHP's fanout limit of 8, so
that the late changes find free sink slots in the sequencer, screening,
solver and register regions (about 1,000 free slots there, against 60 new
flops for the first late change and 10 for the second). The macro clock pins
hang on their own branch, which arrives about 1.0 ns before the register
leaves at the slow corner and 0.45 ns at the fast one. This gives the macro
read a shorter path to its DOUT register at no cost, and covers most of the
macro input hold (up to 1.05 ns at slow). Hold repair adds delay cells where
it does not. ``fabric_clk`` drives the 88 flops of the AHB front end.

Data flow
---------

.. include:: plan/front.rst

.. include:: plan/pairs.rst

.. include:: plan/screening.rst

.. include:: plan/solver.rst

.. include:: plan/validator.rst

.. include:: plan/registers.rst

Unit interfaces
---------------

The units meet on the signals below, all in the core domain. Widths are in
``rtl/aoa_pkg.sv``. A complex value is packed with its real (I) part in the
low half and its imaginary (Q) part in the high half, both two's complement.

Capture to rings and sequencer
  ``strobe`` is high for one cycle for each sample captured, in the cycle in
  which ``sample_count`` (the number of samples captured since reset, modulo
  2^16) already counts it. ``ring_fill`` counts captured samples, saturating
  at 4095. ``wr_valid`` is a one-cycle request to write one completed word
  (four samples per element) at ``wr_macro`` and ``wr_row``; the rings hold it
  in their channel write registers and write it in the first cycle without a
  read.

Sequencer to rings
  ``rd_en`` starts a pulse read in all 18 macros. ``rd_row`` gives the row of
  macro m in bits ``8m+7:8m``. ``rd_rot`` is ``w mod 3`` for the window's
  first word w, so window word j comes from macro ``(rd_rot + j) mod 3``.
  ``rd_phase`` is the pulse's sample offset within word w. ``RING_LAT``
  cycles after ``rd_en``, each ring raises ``lane_valid`` for C cycles; in
  pulse cycle c it carries pulse samples ``LANES c`` to ``LANES c + LANES - 1``,
  sample k of the cycle in bits ``16k+15:16k`` (I in the low byte).

Rings to pair correlators
  The correlator for baseline (a, b) takes ring a's lanes as ``lane_a`` and
  ring b's as ``lane_b``. ``PAIR_LAT`` cycles after the first ``lane_valid``
  cycle of a pulse it raises ``pp_valid`` for one cycle with the pulse sum
  ``p_sum`` and the half sums ``e_sum`` (samples 0 to 3) and ``l_sum``
  (samples 4 to 7), and holds them for at least C cycles.

Sequencer to screening
  The pulse token ``pt_valid``, ``pt_first`` (first pulse of the reply),
  ``pt_last``, ``pt_pre`` (a preamble pulse) and ``pt_allow`` (the pulse
  filter) is aligned with ``pp_valid``. ``pt_allow`` is high for every pulse
  in the base design.

Screening to solver
  Each engine raises ``done`` once the last pulse of the reply has updated
  all of its baselines, and holds ``done`` and its final sums until
  ``taken``. ``sums_valid`` is the AND of the engines' ``done``.

Sequencer to solver
  ``rep_valid`` rises when the sequencer has started a reply and stays high,
  with ``rep_tag``, ``rep_pos_expected``, ``rep_long``, ``rep_overrun`` and
  ``rep_start`` (the sample index of the reply's first sample, modulo 2^16),
  until the solver raises ``rep_taken`` for one cycle. The solver takes a
  reply when its input buffer is free and either ``rep_overrun`` or
  ``sums_valid`` is high; ``rep_taken`` also releases the engines. The
  sequencer starts no reply while one is waiting to be taken, so the buffer
  is never written while full and the running sums are never reseeded before
  they are copied.

Solver to validator
  A direction is offered on ``dir_valid`` and ``dir_ready`` with its tag,
  ``dir_pos_expected``, ``dir_status`` (solved, unsolved or overrun),
  ``dir_degraded``, ``dir_u`` and ``dir_v`` (signed, 1/2048), ``dir_arrival``
  (1/16 sample, modulo 2^20) and ``dir_slot``, the solver's store that keeps
  the reply's raw phases and weights.

Validator to solver
  When a direction leaves the validator, its slot is returned on
  ``upd_valid`` and ``upd_ready``. With ``upd_apply`` high the reply was
  validated inside the tight window, and ``upd_u`` and ``upd_v`` (signed,
  1/32768) give the predicted direction for the calibration update.

Validator to report queue
  ``rq_push`` writes ``rq_data`` into the report queue, which it does only
  while ``rq_full`` is low.

Registers to units
  ``cfg_*`` are the committed configuration registers. ``cal_offset`` holds
  the 15 calibration offsets (baseline b in bits ``16b+15:16b``), which the
  solver owns; ``cal_wr_valid`` writes one of them from AHB. The ``ev_*``
  inputs of ``regs`` are one-cycle event pulses for its counters and
  interrupt status.

Late changes
------------

Each late change is a set of patches in ``eco/eco1`` and ``eco/eco2`` (RTL,
model and cases, testbench and run list) that make applies to a copy of the
sources under ``build/``, the second revision's on top of the first's. The
base's RTL, constraints and flow are not edited for them, so ``make`` still
rebuilds the base.

A revision is built in four steps. The changed RTL is synthesized with the
base's script (``changed.v``). ``eco/cone.py`` then writes the edits that
copy, from that netlist, the input cones of the registers that the change
adds or feeds (listed in the revision's ``registers.txt``). A cone ends at
register, clock gate and macro outputs and at ports, which it finds in the
database by name, and the new registers keep the names that synthesis gives
them, so that equivalence pairs them. The revision's ``edits.tcl`` adds
what a copied cone would make too large, as gates in front of existing
register inputs found by query. The same edits applied to the previous
revision's synthesized netlist give the revision's reference netlist, which
keeps every cell that the change does not reach: a fresh synthesis
restructures the screening products, and its comparison with the routed
netlist stays undecided. Last, ``eco/stage.tcl`` applies the edits to the
previous revision's routed database. New cells go to free sites at the
median of their connections, in rounds until a chain of new gates lies
straight, with fill taken out where they land and every other cell locked.
A new flop hangs on the nearest leaf of its reference register's clock that
has a free slot under the fanout limit of 8, and joins the nearest scan
chain of its clock. Repair then touches only late or slow new paths, and
the touched nets are routed again with their old wires removed. Up to three
more rounds of repair and routing follow on the extracted wires, until a
repair changes nothing, because a new net's load, slew or hold can come out
worse routed than estimated. Hold ends under 0.06 ns are aimed at 0.09 ns:
sign-off reads the paths from the window inputs 0.036 ns worse than the
flow's extraction, and the gap keeps a later change's repair away from an
earlier change's ends. The fill stage of the base then refills the rows. The stage fails on more than 300 cells
added, resized or moved, on a moved cell of the base, on an open pin, on a
router or antenna fault and on negative slack.

For the pulse window the screening engines needed no new logic: their
filter was in the base, with its input tied high. The change adds the
window registers of the queue entries (60 flops) behind a buffer on each
used window input, the window test on the head entry and the allow bit of
the pulse tokens (12 flops), and feeds the engines' allow registers. The element disable adds its register (6 flops)
with its write decode, a baseline enable per baseline in front of the
weight registers of all eight solver slots, a term of the degraded bit and
the read-back, as gates in front of the existing register inputs.

