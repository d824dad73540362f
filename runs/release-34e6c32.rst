release-34e6c32
---------------

One clean checkout on this machine, with ``build`` a link to an empty
folder outside it, first at commit ``34e6c32`` and from 14:08 at commit
``ad5e980`` (a pull in the same folder). Meant as the release run of
release 1.2; it is not one, since the fill changed during it (below).

=====  ===========  ==========================================================
Step   Time         What ran, and result
=====  ===========  ==========================================================
1      10:52-11:40  ``make -k -j3 signoff-base signoff-eco1 signoff-eco2
                    checks-base checks-eco1 checks-eco2 equiv-routed equiv-eco1
                    equiv-eco2 fill-timing SIGNOFF_FLAGS=--release
                    SIGNOFF_CORES=4`` (34e6c32): rebuilt the three revisions
                    from committed files and drew the first fill; timing with
                    that fill of the base and the first revision passed. At
                    11:40 this make was stopped, with the base's release run
                    in its timing checks, because the decks run of the base
                    (runs/decks.rst) beside it needed the memory.
2      11:40-12:00  ``make -k -j2 checks-base checks-eco1 checks-eco2
                    equiv-routed equiv-eco1 equiv-eco2 views-aoa views-eco1
                    views-eco2``: every own check passed (four-state reset of
                    all three, scan shift of 23,929, 24,001 and 24,007 flops,
                    clock report, routed layout, overflow, frozen layout of
                    both revisions, SPEF scale of all three) and all eight
                    equivalence proofs ended ``Verdict: EQUIVALENT (exit 0)``.
3      12:01-12:16  ``make fill-timing-eco2``: passed.
4      12:23-13:59  ``make -k -j3 signoff-base signoff-eco1 signoff-eco2
                    SIGNOFF_FLAGS=--release SIGNOFF_CORES=4``: the base
                    ended **SIGNOFF PASS, 31 checks** (not applicable: frozen,
                    levels, faults; record passed), on the first fill. The
                    revisions' runs, waiting on the lock, were stopped at
                    13:00 and 13:14, when the decks run had shown that the
                    fill breaks the kit's filler rules.
5      14:08-14:17  ad5e980: ``make -j3 fill FILL_WORKERS=5``, the new fill
                    of all three; ``scripts/fill_rules.py`` passed on each.
6      14:19-14:34  ``make -k -j3 fill-timing SIGNOFF_RUN='signoff run'
                    FILL_TIMING_CORES=4`` (the three side by side, without
                    the lock): passed on all three.
7      14:37-       ``make decks-eco2 DECKS_RUN='signoff run'``: not ended
                    at landing; LU.a, LU.d and the main deck's back end
                    and wells clean, density M4Fil.h in two windows and TM2.c
                    (runs/decks.rst)
=====  ===========  ==========================================================

Hashes: each routed DEF has release 1.1's SHA-256 (base ``c9c5cf73``,
first revision ``cbf368f9``, second ``386c3157``). Every view of the three
revisions built in step 2 on the first fill has the SHA-256 of the
committed manifests of 34e6c32, which were written on another machine
(the revisions' IR reports, which only their release runs write, apart);
the base's manifest written in step 4 equals the committed one.

The base's release run, first fill (ns): setup at slow +0.177 (functional),
hold at fast +0.021; static IR drop 0.24% on VDD and 0.25% on VSS; power
117.34 mW. ``drc`` (main deck, with ``extra_rules = false``) and ``lvs`` on
the filled GDS passed.

Timing with fill of ad5e980 (``scripts/fill_slack.py``), ns; the base's
sign-off figures without fill in brackets:

==================  ==================  ==================  ==================
Revision            func setup, slow    func hold, fast     shift setup / hold
==================  ==================  ==================  ==================
base                +0.028 (+0.177)     +0.044 (+0.021)     +0.481 / +0.044
first revision      +0.027              +0.046              +0.489 / +0.046
second revision     +0.024              +0.046              +0.489 / +0.046
==================  ==================  ==================  ==================

The first fill gave the same figures to the nanosecond's thousandth in
steps 1 and 3.
