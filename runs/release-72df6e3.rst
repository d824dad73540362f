release-72df6e3
---------------

The checkout of a new machine, with ``build`` a link to an empty folder
outside it: at commit ``5719c19`` from 21:37, ``0b8b29f`` (the fill stage's
log line) from 21:44, before any fill was drawn, and then ``72df6e3`` and
``8fd2a07`` (documents only). Meant to make release 1.2 on the present fill. Times are of 24
and 25 December.

=====  ===========  ==========================================================
Step   Time         What ran, and result
=====  ===========  ==========================================================
1      21:37-22:30  ``make -j3 fill views``: the three revisions from
                    committed files (synthesis to GDS in 6 minutes, both late
                    changes), their fills and views. The three filled GDS
                    files have the SHA-256 of 5734b47's (``91a45919``,
                    ``21c27039``, ``9a75bf27``), the fill's own filler and
                    density checks passed on each, and the built views equal
                    the committed ones.
2      22:04-02:16  The base's decks run (runs/decks.rst): drc OPEN on TM2.c
                    alone, every other rule clean.
3      23:20-23:49  ``make signoff-base SIGNOFF_FLAGS=--release`` beside the
                    decks run's four parts, with an out-of-memory score of
                    1000: the kernel killed it at its DRC and LVS checks.
4      00:12-00:23  The same, beside three decks parts and an exploratory
                    deck run meant to be ended by a memory guard; KLayout
                    ignores SIGTERM, the guard's signal did not end it, and
                    the kernel killed the release run.
5      00:24-01:11  ``make signoff-eco1`` with ``--release``: killed at its
                    DRC and LVS checks. The child processes of a sign-off run
                    that the kernel kills (KLayout, Magic) go on running and
                    hold their memory; from here they were ended by process
                    id after each such run.
6      01:21-02:05  ``make signoff-eco2`` with ``--release``, beside the
                    decks run's last part (13.5 GB): killed at its DRC and
                    LVS checks, where a release run alone needs about 35 GB
                    (sign-off's own process 19.7 GB).
7      02:09-02:48  ``make fill-timing``: the base passed with the figures
                    of 5734b47's build (setup at slow +0.028 and +0.481 ns,
                    hold at fast +0.044 ns in both modes). The first
                    revision's run was stopped at 02:48 to leave the memory
                    to the release runs; the revisions' figures are those of
                    5734b47's build, on the same filled GDS files.
8      02:24-03:34  ``make signoff-base SIGNOFF_FLAGS=--release``, with no
                    decks run beside it (the fill timing run of step 7 until
                    02:48): **SIGNOFF PASS, 31 checks** (not applicable:
                    frozen, levels, faults; record passed). It wrote the
                    base's manifest, which now lists the filled GDS, and the
                    IR-drop report, unchanged.
9      03:35-04:38  ``make signoff-eco1 SIGNOFF_FLAGS=--release``, alone:
                    **SIGNOFF PASS, 32 checks** (not applicable: levels,
                    faults; frozen and record passed), setup slack 0.177 ns,
                    hold 0.021 ns, power 117.1 mW. It wrote the first
                    revision's manifest, which now lists its filled GDS, and
                    its IR-drop report, unchanged. The second revision's
                    release run, next in line, was not started: it would
                    have ended after the session.
=====  ===========  ==========================================================

Excerpt of the base's report (step 8), check and seconds from its start:
lvs 10 of 10 items passed (3,804 s), drc 3 of 3 (3,912 s), ir 2 of 2
(3,985 s), rtl 7 of 7 (4,147 s), slack 42 of 42, corners 12 of 12, power
4 of 4, mutants 2 of 2, routing 6 of 6. Figures: setup slack 0.177 ns,
hold slack 0.021 ns, power 117.34 mW, 331,950 replies per second, report
latency 35 cycles, about 124,400 cells at synthesis, wire length 10.77 m. The
run took 70 minutes; its drc read the filled GDS on the main deck alone, as
``--release`` leaves the extra rules out over 10,000 cells.
