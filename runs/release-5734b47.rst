release-5734b47
---------------

The checkout of ``runs/release-34e6c32.rst``, pulled forward to commit
``643bfb3`` and then ``5734b47``; its build folder held the three routed
layouts of ad5e980 (equal to release 1.1's) and their first fills, which
the content stamps let make reuse. Meant to make release 1.2 on the fill
whose keep-outs yield to density (finding T6).

=====  ===========  ==========================================================
Step   Time         What ran, and result
=====  ===========  ==========================================================
1      17:18-18:24  ``make fill`` (643bfb3, 7 workers): the three fills one
                    after the other (about 9 minutes each, of which 4 to 8
                    measure the windows), each followed by
                    ``scripts/fill_rules.py`` and ``scripts/fill_density.py``:
                    both passed on all three (runs/fill.rst). The first
                    fills and the critical wires came out as before.
2      18:24-18:41  ``make -j3 fill-timing SIGNOFF_RUN='signoff run'`` (the
                    three side by side, 4 cores each): passed on all three,
                    setup at slow +0.028, +0.023 and +0.023 ns.
3      18:41-       ``make decks-eco2 DECKS_RUN='signoff run'``, alone
                    (runs/decks.rst).
4      19:28-20:00  ``make THREADS=4 views-eco2 views-aoa views-eco1`` beside
                    it: the views of the present fill.
5      19:41-19:49  ``make signoff-eco2 SIGNOFF_FLAGS=--release`` beside the
                    decks run, started with an out-of-memory score of 1000
                    so that the kernel would take it and not the decks run:
                    the kernel killed it at 19:49 (sign-off's own process at
                    12 GB and growing, the machine's 47 GB used up). No
                    verdict; the checks that had ended passed (lock, rebuilt,
                    design, size, bench, structure, placement, antenna,
                    crossings, coverage).
=====  ===========  ==========================================================
