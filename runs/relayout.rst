relayout
--------

Three functional faults and one constraint were mended after release 1.1
(review table, section Faults found after release 1.1), so the base was
laid out anew from the mended RTL and constraints, and both late changes
were built on it again from their patches. The flow, its settings and the
outline are those of release 1.1; only the late-change stage changed.

Faults and their runs
~~~~~~~~~~~~~~~~~~~~~

Each fault has a test that failed on the RTL of release 1.1 and passes on
the mended RTL. The runs were made in both simulators on a copy of the
checkout with the RTL of bc01ef7 and again with the mends::

  before  ERROR [strobe_ages] report mismatch: case strobe_ages entry 0 tag 1 field arrival expected 528 got 514
  before  ERROR [strobe_ages] report mismatch: case strobe_ages entry 7 tag 8 field arrival expected 528 got 512
  before  ERROR [tight_latency] report for tag 4 left 121 cycles after its position with rpt_ready high, limit 40
  after   [tight_latency] latency with rpt_ready held high: 4 pairings, worst 35 cycles
  after   BENCH PASS (strobe_ages, tight_latency)

In the Verilator bench the base went from 13 of 15 items to 15 of 15. For
the weight rule, the first revision's case generator refuses the old rule
on the window run's new reply (``eco1_window: tag 12 with every pulse
blocked gives (0, 0, -1069, -1227, 18944)``, a solved direction), and the
solver model's self-test fails on it (``FAIL no pulse, no weight``).

The mends cost 803 cells at synthesis (124,396 to 125,199), most of them
the four new entries of the solver's update queue (35 bits each) and their
selection.

Base
~~~~

The base ran from synthesis to GDS in about four minutes. Global routing's
first route ended with 1 track over on 1 gcell edge, with free tracks, and
the overflow check passed. Sign-off's timing (``--only slack,electrical``)
is better than release 1.1's, because the new placement happened to
shorten the worst paths:

=============================  ===========  ===========
Figure                         Release 1.1  Relayout
=============================  ===========  ===========
cells at synthesis             124,396      125,199
sign-off setup, slow (ns)      +0.177       +0.408
sign-off hold, fast (ns)       +0.021       +0.069
largest A_DOUT load, slow      \            39.71 fF
=============================  ===========  ===========

The largest A_DOUT load is sign-off's, from the worst pin of its
capacitance check (``g_ring[3].u_ring.g_macro[1].u_sram.u_macro/A_DOUT[60]``
39.71 fF against 64 at the slow corner). Every A_DOUT pin meets the
macro's own limit, so no pin needed a change in the layout.

Late changes
~~~~~~~~~~~~

Both late changes were built on the new base from their patches, which
applied to the mended sources after a rebase of their context (the RTL
edits are unchanged). The first builds failed in three ways, each where the
flow's estimates or extraction read better than sign-off:

* The first revision missed hold by 0.041 ns at the fast corner in the
  stage's own check. The repair had padded only the worst load of each
  ``dsc_reserved`` input, and the other loads met hold on the estimates and
  missed on the routed wires.
* With a second round of repair on the routed wires, the stage passed, and
  sign-off's slack check read -0.027 ns on the same paths
  (``dsc_reserved[10]`` to ``u_pulse_sequencer.u_queue.g_entry[2].window[10]``)
  and failed ``port_buffers``, since a window input drove the entries'
  registers directly.
* The second revision failed sign-off's capacitance check at a repair
  buffer that the first repair had sized on estimates (``wire82652/X``
  328.6 fF against 300).

Three changes to the stage mended these:

* The first revision's edits put an sg13g2_buf_4 on each used window
  input, as the base's repair stage does for every switching input.
* After the first routing, up to three rounds of repair and routing run on
  the extracted wires, until a repair changes nothing.
* Hold ends under 0.06 ns are aimed at 0.09 ns, for the 0.036 ns by which
  sign-off read the window paths worse than the flow (0.040 ns in the flow
  gave +0.004 ns in sign-off). With a plain margin of 0.05 ns, on which the
  first revision's ends then sat, the second revision's hold repair found
  one end at 0.0499 ns, added nothing, and moved the change's new cells to
  make room, which took setup to -6.5 ns and 416 repair cells. The gap
  between the margin and the aim keeps a later change off an earlier
  one's ends.

================================  ==========  ==========  ==========
Figure                            Base        First rev.  Second rev.
================================  ==========  ==========  ==========
cells added by the edits          \           201         74
cells added by repair             \           62          100
added, resized or moved           \           263 of 300  174 of 300
clock slots used                  \           72 on 34    6 on 4
                                              leaves      leaves
flow setup, slow (ns)             +0.525      +0.525      +0.525
flow hold, fast (ns)              +0.062      +0.062      +0.062
sign-off setup, slow (ns)         +0.408      +0.408      +0.384
sign-off hold, fast (ns)          +0.069      +0.027      +0.027
largest A_DOUT load, slow         39.71 fF    39.71 fF    39.71 fF
router DRC, antenna               0, 0        0, 0        0, 0
================================  ==========  ==========  ==========

The first revision's 201 edit cells are the 186 of its cones and the
gates that feed them, and 15 buffers on the window inputs. Its repair
added 44 hold cells (31 of them delay cells), 14 fanout and load buffers
and 4 wire repeaters. Repair on the routed wires took three rounds there,
each adding one sg13g2_buf_16 repeater on the same pulse-token allow net,
whose last drives 292.8 fF at the slow corner (the worst pin of
sign-off's capacitance check on that revision, against 300). The second revision's
repair added 100 buffers on the element-disable bits and the weight nets,
and its rounds on the routed wires changed nothing.

The first revision's A_DOUT nets are the base's: a comparison of the two
DEF files found the same 1,152 nets with the same routes, and so for the
second revision. All three fills pass the own filler and density checks
(lowest Metal4 window 28.51%, 28.36% and 28.36%).

Decks and timing with fill
~~~~~~~~~~~~~~~~~~~~~~~~~~

After the release runs, ``make fill`` ran again on all three layouts with
the fill stage that stops when a worker dies (8dbb43a), and each filled GDS
and its fill rectangles came out the same byte for byte as those that the
release runs signed off (SHA-256 of the filled GDS: base ``1b79606e``,
first revision ``5f553d50``, second ``8a9558e7``).

``make fill-timing``, sign-off's slack check on each layout with its fill
drawn as a grounded net (4 cores, 10 to 12 minutes each), passed on all
three (``fill_slack: every setup and hold slack with fill is at least
zero``), in ns, against the release runs' own figures:

==================  ================  ================  ================
Revision            func setup, slow  func hold, fast   shift setup, slow
==================  ================  ================  ================
base                +0.170 (+0.408)   +0.070 (+0.069)   +0.826 (+1.002)
first revision      +0.170 (+0.408)   +0.034 (+0.027)   +0.826 (+1.000)
second revision     +0.213 (+0.384)   +0.034 (+0.027)   +0.827 (+0.998)
==================  ================  ================  ================

The fill costs up to 0.238 ns of setup at the slow corner, and moves hold
at the fast corner by less than 0.01 ns.

``make decks-base`` (sign-off's ``drc`` with the kit's extra rules and its
density rules, 862 rules, ``-j 8``) took 7,298 s, against about 4 hours 11
minutes on release 1.1's layout, ``make decks-eco1`` 6,441 s and ``make
decks-eco2`` 6,804 s. All three passed every rule but TM2.c, which
``signoff/pending`` lists (the base's words; the revisions' differ only in
the time)::

  OPEN  drc          3 of 4 items passed, 7298 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
          at (1692.48, 1134.00) in aoa [open: TopMetal2 below its 25% global minimum: ...]

The machine's memory in use, with this run and two equivalence runs beside
it, peaked at 35 GB in the run's first 70 minutes and was about 13 GB from
90 minutes on.

Sign-off
~~~~~~~~

Sign-off's record runs renewed ``runs/signoff.csv`` first, with only the
checks that give its figures (bench, size, placement, routing, power,
slack, constrained and exceptions, and for the revisions frozen and goals
for the disturbance): 21 minutes for the base at ``-j 8``, and about 45 for
each revision at ``-j 4`` side by side. Every check that ran passed. The
release runs then compared their figures with that record:

=================  ===============  ==========  ============================
Revision           Run              Time        Verdict
=================  ===============  ==========  ============================
base               release          45 min      SIGNOFF PASS, 31 checks
first revision     release          51 min      SIGNOFF PASS, 32 checks
second revision    release          49 min      SIGNOFF PASS, 32 checks
=================  ===============  ==========  ============================

A first release run of the base, started beside the two revisions' record
runs, the second revision's fill and the first revision's views, was
killed by the kernel for memory after 20 minutes (its main process held
8.3 GB, and about 1 GB was left), with no verdict; its timing and power
children were ended by hand. A CI run beside the first revision's release
run lost four checks the same way: the kernel ended the equivalence checker
in ``equiv_eco1``, ``equiv_eco2`` and the chain's self-test (exit by signal
9, reported as undecided), and four fill workers in ``fill_eco2``, which
then waited for ever and was stopped. The other 30 checks passed. Run again
on the same build, ``equiv_eco2`` and the chain's self-test passed, and so
did ``fill_eco2``, whose filled GDS equals byte for byte the one that the
second revision's release run signed off. The first revision's proof of
its second synthesis against its reference netlist did not decide: after
1,800 s at 4 threads the checker left 18 compare points of the screening
products open::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted 18 compare points are not
  decided: g_screen[0].u_engine.c_x_re[20]$_DFF_P_@1, ...

The same proof took 82 s on release 1.1's build. The second synthesis of
the first revision follows the base's record of operator builds in 295 of
305 operators (FLOW-063), against 297 then; the second revision's, also at
295, proved in 110 s at 6 threads on this build. Without the window-input
buffers in the reference netlist the proof was still searching after 600 s,
when it was stopped, so the buffers alone do not explain it. The same
proof at 8 threads with a budget of 3,000 s ended undecided on the same 18
points, and a proof of the changed RTL straight against the reference
netlist, with the base's synthesis stages as hints, was still searching
after 3,000 s when it was stopped. The chain's other two links passed (the
changed RTL against its second synthesis in CI, the reference against the
routed netlist alone), and so did sign-off's ``equiv`` and ``rtl`` checks
in the first revision's release run. The link is listed in
``signoff/pending`` and runs last in ``make equiv-eco1``.

Later runs on the middle link, each on the same build, and none decided
it:

* Of the ten operators that the second synthesis does not follow, eight
  have the figures of eight lines of the base's record under other keys,
  and two are new. A copy of the base's record with those eight lines
  under the second synthesis' keys took the count to 303 of 305, and the
  netlist came out the same byte for byte: the record's lines do not
  decide how the product cones differ.
* Both synthesis stage folders as hints of the middle link (2,400 s at 4
  threads): the checker did not take the ladder (``guide names middle
  netlists, each once``), and the same 18 points stayed open. The changed
  RTL against the reference netlist with both folders as hints (3,000 s):
  8,181 points open.
* The second synthesis' flat word-level design (synthesis ``-words``,
  which left the netlist the same byte for byte) as the golden side, under
  the checker's ``coarse_cells: words``, 1,800 s at 4 threads each:
  against the reference netlist 7,390 points open, and against the second
  synthesis itself 701 points of the solver's multipliers open.
* Both netlists cut at every flop, clock gate and macro (98,275 ports,
  equal by name on both sides) and compared with ABC in Yosys, as the
  equiv-chain record did on an earlier build: the whole miter had no answer
  after 42 minutes, and engine 3's 21 bits of ``c_x_im`` alone were
  undecided after 15 minutes of ABC's combinational check. ABC's arithmetic
  checker again claimed a difference there (``Output 8 trivially differs
  (different phase)``) that simulation of the two cut cones did not show:
  327,680 random input words and all 65,536 combinations of 16 corner
  values (-512 to 511) of the four operands gave equal outputs. That
  simulation is no proof, and no open tool stands in for the link.

The middle link proved by enumeration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 18 open points are small: each register's input cone reads 32 to 40
register outputs (the ten-bit operands ``b_p_re``, ``b_p_im``, ``b_s_re``
and ``b_s_im`` of its engine), the counts that the checker's diagnosis
gives, and the same leaves by name on both sides. Every value of 40 leaves
can be simulated. ``scripts/cone_enum.py`` has Yosys write the cones of both
netlists, cut at every register, clock gate and macro, as one and-inverter
graph with shared leaves, groups the points whose cones share leaves, and
runs a C program written for each group over all 2^n leaf values, 256 at
a time. ``make THREADS=4 CONE_THREADS=12 equiv-eco1`` at commit 07f0a17,
on the same build, passed in 47 minutes: the first and last links passed,
the checker left the same 18 points of the middle link undecided after its
1,800 s, and the enumeration proved them::

  equiv_open: 18 undecided points written to build/eco1/equiv/reference_open.txt
  group 0 (1 points, 40 leaves): equal on all 2^40 leaf values, 2888 gates, 145 s: g_screen[0].u_engine.c_x_re[20]$_DFF_P_
  group 1 (1 points, 40 leaves): equal on all 2^40 leaf values, 2909 gates, 192 s: g_screen[1].u_engine.c_x_re[20]$_DFF_P_
  group 2 (1 points, 40 leaves): equal on all 2^40 leaf values, 3010 gates, 163 s: g_screen[2].u_engine.c_x_re[20]$_DFF_P_
  group 3 (15 points, 40 leaves): equal on all 2^40 leaf values, 5896 gates, 333 s: g_screen[3].u_engine.c_x_re[20]$_DFF_P_, ...
  CONES PROVED: 18 points in 4 groups, 964 s

An earlier run of the script, whose loop order took the leaves in order
of how many gates use them, gave the same result in 798 s at 14 threads.
The self-test gives the gate that drives ``c_x_re[20]`` of engine 0 in a
copy of the reference netlist the cell of its dual (``sg13g2_o21ai_1`` to
``sg13g2_a21oi_1``); the enumeration fails there within its first chunk::

  group 0 (1 points, 40 leaves): g_screen[0].u_engine.c_x_re[20]$_DFF_P_ differs: golden 1, revised 0,
    with the leaves at 1: in_g_screen[0].u_engine.b_p_re[9]$_DFF_P_.Q, in_g_screen[0].u_engine.b_s_re[1]$_DFF_P_.Q

That is -512 times 2, whose sum with the zero product has its sign bit set,
as the golden side gives.

The checker's budget on that link was then cut from 1,800 s to 600 s: a run
of the middle link alone with 600 s at 4 threads, on the same build, left
the same 18 points open, and the list that ``tools/equiv_open.py`` wrote
from it equals the one of the 1,800-s run line for line. The checker's report does not show the pairing
of registers under which it decided the other points; the enumeration
pairs the leaves by name, as synthesis keeps them.
