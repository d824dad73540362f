Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and again later by a second reading of the plan.
Each fault below was shown with a concrete failing case. The table gives the
case, its severity, the fix now in the specification, and the test or run
that covers it. Bench runs are named as in the verification plan
(Angle-of-arrival validator: verification, section Runs).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At two lanes the next reply's first pulse reseeds the running sums
       about 29 cycles after a reply ends, while the solver still needs them
       for up to 240 cycles.
     - high
     - The solver copies the sums into its input buffer in one cycle at the
       reply's end. The sequencer starts no reply while one waits to be
       taken, so the buffer is never written while full.
     - run ``backtoback``; assertion in the solver on a write while full
   * - R2
     - The cell table summed to 117,300 rather than 105,000, so the sizing
       rule picked one lane. At one lane the correlator is 89% busy at
       150,000 long replies per second and about 6% of replies overrun.
     - high
     - ``LANES = 2``, the smallest value that keeps the queue inside the
       ring (specification, section Descriptor queue and sizing). The
       planned size is corrected to the count at two lanes.
     - run ``workload`` (no overrun, figure ``bench_replies_per_s``)
   * - R3
     - A reply starting at sample 8 has a pulse in words that lie in
       different rows of different macros, so one shared row loses four
       samples. Seven of twelve pulse positions straddle a row.
     - high
     - Each macro m reads row (w + ((m - w) mod 3)) div 3 for a window that
       starts at word w, with 255 wrapping to 0. The three rows are shared
       by all elements.
     - run ``phases`` (every start modulo 12, across the ring wrap)
   * - R4
     - With the preamble seeding S untested, a later pulse window over the
       preamble could not stop pulses 2 and 3, and a window over pulses 0
       to 5 would leave S at zero.
     - high
     - Each baseline has a seeded bit. The first allowed pulse seeds, and
       the pulse filter gates the whole update enable.
     - model cases with windows over the preamble, the data and the last
       pulse; run ``eco1_window`` of the first revision
   * - R5
     - A descriptor queue entry fills its clock leaves, so the pulse window
       of the first late change finds no free sink slot on a frozen tree.
     - high
     - Leaves of at most 6 sinks in the sequencer, screening, solver and
       register regions.
     - floorplan and clock check in CI (free sink slots per region)
   * - R6
     - With positions 12,000 cycles late, four directions fill their table,
       the solver stalls, eight early positions fill theirs and
       ``pos_ready`` drops until a timeout.
     - high
     - Neither table refuses an entry. A direction at a full table evicts
       the oldest (position timeout) and a position replaces the oldest
       (counted as dropped).
     - run ``tables``
   * - R7
     - Two tight validations within one solve could neither wait for the
       solver nor be dropped honestly.
     - medium
     - Replaced by the fix for case S2 below: every tightly validated reply
       updates the offsets, in order, between solves.
     - run ``calibration``
   * - R8
     - With a synchronizer on the AHB front end's reset, a write in the
       first cycle after ``fabric_rst_n`` rises is lost with OKAY.
     - medium
     - ``fabric_rst_n`` is the bus reset, taken directly by the front end
       and timed by recovery and removal.
     - run ``resets``
   * - R9
     - A fabric reset just before the core samples the bundled address and
       data clears them inside the core's setup window.
     - medium
     - Bundle registers have no reset. Only request, acknowledge and state
       registers are reset.
     - run ``resets`` (every cycle of a handshake)
   * - R10
     - With ``rpt_ready`` low for 4.1 ms a waiting descriptor's 16-bit age
       wraps back into the ring.
     - medium
     - The internal age saturates at 4095.
     - run ``backpressure``
   * - R11
     - Macro input hold is up to 1.05 ns at slow, and a 0.5 ns early macro
       clock leaves about -0.3 ns.
     - medium
     - The macro clock branch is about 1.0 ns ahead at slow, and hold
       repair adds delay cells where that is not enough.
     - hold at both corners in the first full sign-off run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Fruit garbles only the first preamble pulse, which seeds S. The clean
       pulses that follow are all rejected against the fruit's phase, the
       baseline ends with n = 1 and the reply is unsolved. Fruit over the
       first 20 pulses can make the fruit's direction win.
     - high
     - A score per baseline rises on each accepted pulse (up to 7) and falls
       on each rejected one. A reject at a score of 1 reseeds S and n from
       the current pulse.
     - run ``garbled``
   * - S2
     - The solver kept raw phases only for its latest reply, so a reply
       whose position arrives after the next solve never updated the
       calibration. At 150,000 replies per second with positions 20 µs late
       calibration almost stops.
     - high
     - The solver keeps each solved reply's raw phases and weights in one of
       8 slots until the validator returns it. Tight validations queue their
       updates, and the solver applies every queued update before its next
       solve.
     - run ``calibration``
   * - S3
     - With ``rpt_ready`` low, a direction that finds its table full must
       evict into a full report queue, so its report is lost or wrong.
     - high
     - While the report queue is full the validator takes no direction and
       no position, and its timers stop. The stall reaches ``dsc_ready``,
       and replies that wait too long are reported as overrun.
     - run ``backpressure``
   * - S4
     - With the pulse window of the first late change covering a whole
       reply, S and n keep the previous reply's values and the solver
       reports the previous aircraft's direction.
     - high
     - Every baseline's state, n included, is cleared at the first pulse of
       each reply in the base design, so an unseeded baseline has weight 0.
     - run ``garbled`` (base); run ``eco1_window`` of the first revision
       (a window over every pulse of a reply)
   * - S5
     - Four positions accepted in successive cycles each need about 20
       products, so the fourth report misses the 40-cycle latency.
     - medium
     - The predicted direction is computed when a position is accepted and
       stored in the table. ``pos_ready`` is low while that engine is busy,
       so a match needs only the comparison.
     - run ``tables``; latency assertion in the validator
   * - S6
     - Fruit over the late half of a preamble pulse is rejected by
       screening, but the early and late half sums still include it, so a
       correct arrival time is shifted.
     - medium
     - Half sums follow S: they take only preamble pulses that seed or are
       accepted, and are cleared on a reseed. With none left the unrefined
       reply start is reported.
     - run ``garbled``

Hand-off reading of release 1.0
-------------------------------

Release 1.0 was read as a chip team reads a hand-off. Four shortfalls came
out of it, none in the design itself.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A revision's chain of proofs from changed RTL to routed netlist has
       an undecided link: the fresh synthesis against the reference netlist
       leaves 86 screening product points open, and sign-off's ``rtl``
       check rests such points on random cycles.
     - high
     - A second synthesis of the changed RTL builds its operators as the
       base's did. The changed RTL, that synthesis, the reference netlist
       and the routed netlist are then linked by three whole proofs.
     - ``make equiv-eco1``, ``make equiv-eco2`` in CI and ``make signoff``;
       self-test ``chain`` (runs/equiv-chain.rst); the points that the
       checker leaves open in the first revision's middle link by
       ``scripts/cone_enum.py``, self-test ``cone_enum``
       (runs/relayout.rst)
   * - H2
     - A chip team has to run the whole flow, about an hour, before it can
       read any revision's abstract, timing models or constraints.
     - medium
     - The small views of each revision are committed in ``views/``, with
       a manifest of every view, and each sign-off run holds the committed
       abstract, models, constraints and pin order to the ones just built.
     - sign-off's ``rebuilt`` check in each revision's release run
   * - H3
     - CI took about 25 of its 30 minutes, so a slower machine would stop
       it and nothing would land.
     - medium
     - Independent checks run side by side at pinned thread counts.
     - the CI time in the README
   * - H4
     - The README's table of targets has no scan shift rows, and the run
       table gives the second revision the flow's slack where a sign-off
       run was made.
     - low
     - Scan shift setup and hold rows per revision from the release runs;
       the run table takes sign-off's figures.
     - README and runs table at release 1.1

Tapeout reading of release 1.1
------------------------------

Release 1.1 was read for what a chip needs before tapeout. Three checks were
undone, and the manifest's hashes could not show that two builds agree. The
first run of the whole rule deck on a filled GDS then found a fifth case
(T5), and the second, on the changed fill, a sixth (T6).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The kit's extra DRC rules were left out of every run, as a release
       of over 10,000 cells leaves them out.
     - high
     - A configuration of record for each revision runs sign-off's ``drc``
       with the extra rules, which sign-off splits into six parts on more
       than two cores.
     - ``make decks-base``, ``decks-eco1``, ``decks-eco2`` in ``make
       signoff`` (runs/decks.rst): the base's run on the fill of release
       1.1's layout passed every rule of the main and extra decks
       (72df6e3), and on all three layouts built from the mended RTL every
       rule but TM2.c (runs/relayout.rst)
   * - T2
     - Metal density was never checked, and the GDS had no fill: Activ,
       Metal1 to Metal5 and TopMetal1 were under the kit's minimum.
     - high
     - ``make fill`` draws Activ and metal fill in each revision's GDS
       (specification, section Fill); the same runs check the kit's density
       rules. TopMetal2 stays the chip's, a listed miss.
     - the decks runs above: the base's density passed but TM2.c (listed),
       the revisions' are open; and each release run's ``drc`` and ``lvs``
       on the filled GDS, which passed for all three revisions on the
       layouts built from the mended RTL (runs/relayout.rst); on those
       layouts the decks' density passed on all three but TM2.c
   * - T3
     - The block's timing was signed off without the fill's capacitance.
     - high
     - Sign-off's slack check times each revision with its fill drawn as a
       grounded net; the fill keeps further from the wires of critical
       paths.
     - ``make fill-timing`` (``scripts/fill_slack.py``, in ``make
       signoff``; self-test ``fill_slack``): passed on all three layouts
       built from the mended RTL (runs/relayout.rst)
   * - T4
     - The GDS and SPEF files held their write date, so the manifest's
       hashes identified one run's files only.
     - low
     - Both are written with no write time or a fixed date.
     - the committed manifests of 34e6c32, written on another machine,
       against the views built from a clean checkout of it here
       (runs/release-34e6c32.rst)
   * - T5
     - The fill broke the kit's filler rules: fill shapes narrower than
       1 um and closer than 0.42 um on Metal1 to Metal5 (2,308 markers on
       the base), where two kept parts of a grid square met at a corner.
     - high
     - The fill stage drops every shape that holds such a place, and
       measures width and spacing of every fill after ``make fill``.
     - ``scripts/fill_rules.py`` in ``make fill`` and CI, self-test
       ``fill_rules``; the decks runs of record (runs/decks.rst): the
       metal and filler group found no marker on the base and the second
       revision, and on all three layouts built from the mended RTL
       (runs/relayout.rst)
   * - T6
     - With the fill of ad5e980, the second revision's Metal4 falls under
       the kit's 25% minimum in two 800 um windows in the middle of the die
       (M4Fil.h: 24.05% and 23.45%), where its keep-outs at the critical
       wires of all three revisions gather; the own measurement finds the
       same in the first revision, and the base at 25.15%.
     - high
     - Fixed in 643bfb3: in a window that the keep-outs at critical wires
       would leave under 26% of a metal, the window's grid squares take the
       fill of keep-outs scaled to three quarters, a half, a quarter, then
       none (specification, section Fill). Lowest Metal4 window now
       26.39%, 26.67% and 26.67%; timing with fill passes on all three
       (runs/fill.rst). The kit's density deck gave no window marker on
       the base and the second revision, and none on the three layouts
       built from the mended RTL (lowest Metal4 window 28.51%, 28.36% and
       28.36% by the own measurement; runs/relayout.rst).
     - ``scripts/fill_density.py`` in ``make fill`` (self-test
       ``fill_density``; on the old fill it gave the deck's two windows and
       global figures), ``make fill-timing``, and the decks runs
       (runs/decks.rst)

Faults found after release 1.1
------------------------------

Three functional faults and one constraint were found in the frozen design
after release 1.1, each with a failing case at the ports. They were mended
in the RTL and the constraints, and the base was laid out anew with both
late changes built on it again (runs/relayout.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A descriptor whose ``dsc_valid`` rises in the cycle after a strobe
       is placed one sample early: a clean long reply from sample 33,
       presented right after a strobe, reported arrival 514 for 528
       (run ``strobe_ages`` on the RTL before the fix). The same holds for
       one held at the port while the queue is full, for one that follows
       an accepted descriptor with ``dsc_valid`` high, and for an overrun's
       arrival.
     - high
     - The queue leaves the strobe of a descriptor's first valid cycle out
       of the port count, since it belongs to the sample that ``dsc_age``
       already counts (specification, section Time base and descriptor
       age).
     - run ``strobe_ages`` (base and first revision)
   * - F2
     - Five tight validations within one solve fill the solver's
       four-entry update queue, and ``upd_ready`` stalls the validator
       until the solve ends: a report left 121 cycles after its position
       with ``rpt_ready`` high (run ``tight_latency`` on the RTL before the
       fix), against the 40 that the requirements allow.
     - high
     - The update queue has an entry for each of the eight slots, so it is
       never full and ``upd_ready`` is high whenever the core is out of
       reset (specification, sections Slots and calibration updates, and
       Latency).
     - run ``tight_latency`` (base and first revision), which holds every
       pairing with ``rpt_ready`` high to 40 cycles; the validator's
       latency assertion
   * - F3
     - In both revisions a pulse window over every pulse (``0xBF80``) at
       N_MIN 0 weights all 15 empty baselines, whose zero sums give a
       solved direction that can be validated and move the offsets.
     - medium
     - A baseline with no accepted pulse has weight 0 at any N_MIN
       (specification, section Weights).
     - run ``eco1_window`` (both revisions); the solver model's self-test
   * - F4
     - The SRAM's read-data pins were held to the design's 300 fF, while
       the macro's clock-to-output table ends at 64 fF, so a load between
       the two would pass and be timed by extrapolation.
     - medium
     - The constraints hold each A_DOUT pin to 64 fF; sign-off's
       electrical check reads that limit in all three revisions.
     - sign-off's ``electrical`` check; the largest load of each revision
       in runs/relayout.rst
