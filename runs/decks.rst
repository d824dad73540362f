decks
-----

Runs of record of sign-off's ``drc`` with the kit's extra rules and its
density rules on a revision's filled GDS: configurations
``signoff/aoa_decks.toml``, ``aoa_eco1_decks.toml`` and
``aoa_eco2_decks.toml`` (``make decks-base``, ``decks-eco1``,
``decks-eco2``).

How sign-off divides the deck
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read from sign-off's deck runner: given more than two cores (``-j``), it
cuts the kit's extra deck into six copies, each with some rules and the
layers that they use: LU.a; LU.d; LU.d1; LU.c with LU.c1; the metal, via,
TopMetal, filler and slit rules (names that start with Metal, Via, TopMetal
or Slt, so M1Fil to M5Fil and TM1Fil too); and all other rules (AFil among
them). On a die over 1 mm2 the main deck runs as three more (wells, front
end in tiles, back end in tiles). The nine runs share four lanes at ``-j 4``
or more (three at ``-j 3``; at ``-j 2`` or less the extra deck runs whole on
one core), LU.c starts first, and the density deck runs beside them. So
``-j 8`` is as fast as any: the four lanes set the time.

Memory, read every 30 s from ``free`` and ``ps`` during the base's run
below: sign-off's own process holds about 6 GB, each KLayout run 1 to 8 GB
(the rest of the extra rules 6.4 GB, LU.c 4.5 GB, the front end 7.9 GB),
about 27 to 31 GB in all. Beside a release run of sign-off, whose own
process grew to 15.6 GB, the machine's 47 GB ran out.

Base, first fill (commit 34e6c32)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/aoa_decks.toml -j 8 --only drc`` (the command of
``make decks-base``, without the lock) on the clean checkout of 34e6c32,
11:07 to 12:55. From 12:23 the base's release run ran beside it; at 12:50
the kernel ran out of memory and killed the front end's tiled run (the
decks run had been given an out-of-memory score of 500, so that the release
run was spared), and the run was stopped by hand at 12:55. **No verdict.**
The parts that had ended:

======================================  ========  ===========================
Part                                    Minutes   Markers
======================================  ========  ===========================
LU.a                                    27        0
LU.d                                    56        0
metal, via, TopMetal, filler and slit   40        2,308 (below)
main deck, back end (tiles)             26        0
main deck, wells                        17        0
density                                 36        TM2.c only (below)
LU.c, LU.d1, the rest, front end        \         not ended
======================================  ========  ===========================

The 2,308 markers were all the kit's filler rules on the fill: M1Fil.b 39,
M2Fil.a1 950, M2Fil.b 390, M3Fil.a1 402, M3Fil.b 325, M4Fil.a1 102, M4Fil.b
54, M5Fil.a1 22, M5Fil.b 24 (least filler width 1 um, least space between
fill shapes 0.42 um). Cause: the fill stage clipped each grid square to the
free area and removed narrow parts by sizing down and up, which leaves necks
where two kept parts of a square meet at a corner, and parts that meet
corner to corner; the kit measures both Euclidean. The exploratory runs of
the metal group had read the unfilled GDS only. Fix (commit ad5e980): the
fill drops every shape that holds such a place, and ``scripts/fill_rules.py``
measures each fill after ``make fill``. On this GDS the own check counted
exactly the deck's nine figures; on the new fill it counts none, and the
fill lost 0.0 to 0.1 points of the die on each layer (runs/fill.rst).

Density on this first fill, from the kit's density deck in this run (the
new fill has 0.0 to 0.1 points less on each layer):

==========  ========  ========
Layer       Density   Minimum
==========  ========  ========
Activ       36.55%    35%
GatPoly     22.80%    15%
Metal1      36.79%    35%
Metal2      38.19%    35%
Metal3      37.32%    35%
Metal4      41.08%    35%
Metal5      47.35%    35%
TopMetal1   51.91%    25%
TopMetal2   0.00%     25% (TM2.c, the chip's layer: ``signoff/pending``)
==========  ========  ========

No window rule gave a marker.

Second revision, fill of ad5e980
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make decks-eco2 DECKS_RUN='signoff run'`` on the same checkout, pulled to
ad5e980, started at 14:37 with nothing else running until a CI run joined
it at 14:55 (30 minutes). **It had not ended at landing (16:25); no
verdict.** The parts that had ended:

======================================  ========  ===========================
Part                                    Minutes   Markers
======================================  ========  ===========================
LU.a                                    31        0
LU.d                                    63        0
main deck, back end (tiles)             30        0
main deck, wells                        18        0
density                                 40        M4Fil.h 2, TM2.c 1
LU.c, LU.d1, metal and filler group,    \         not ended at landing
the rest, front end                     \         \
======================================  ========  ===========================

Density of the second revision with the fill of ad5e980 (kit's density
deck in this run):

==========  ========  ========
Layer       Density   Minimum
==========  ========  ========
Activ       36.56%    35%
GatPoly     22.78%    15%
Metal1      36.78%    35%
Metal2      37.62%    35%
Metal3      36.51%    35%
Metal4      40.42%    35%
Metal5      46.11%    35%
TopMetal1   51.91%    25%
TopMetal2   0.00%     25% (TM2.c, the chip's layer: ``signoff/pending``)
==========  ========  ========

**M4Fil.h, a new miss.** Two 800 x 800 um windows of Metal4 fall under the
25% minimum: (800, 800) to (1600, 1600) at 24.05%, and (1200, 800) to
(2000, 1600) at 23.45%, in the middle of the die, where the logic is
densest. The base's first fill had no window under its minimum. Cause, by
reasoning from the fill stage's settings and not yet measured wire by
wire: the second revision keeps its fill clear of the critical wires of all
three revisions (37,544 wire rectangles, against 25,245 in the base), by 3
um on the wire's own layer and 1.5 um and 1 um on the layers above and
below, and on Metal4 those keep-outs gather where the critical paths of
the middle run. ``scripts/fill_density.py``, an own measurement of the
metal windows written after this run, gives the same two windows and
figures on this GDS, the same two in the first revision, and 25.15% as the
base's lowest Metal4 window (runs/fill.rst). Fixed in 643bfb3 (the
keep-outs yield in such a window; runs/fill.rst), which needed timing with
fill and the decks runs again. This run ended unfinished with the session.

Second revision, present fill (commit 5734b47)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make decks-eco2 DECKS_RUN='signoff run'`` on the checkout of
runs/release-5734b47.rst, started at 18:41 with nothing else running,
patience 2 (each part's time-out 360 minutes). From 19:41 a release run
(killed for memory at 19:49), from 20:10 a CI run on a clean clone and from
21:12 the second revision's release run ran beside it, each with an
out-of-memory score of 1000. Parts, with start and end from the files of
``build/signoff/aoa-eco2-decks/drc``:

======================================  ===========  ========  ==============
Part                                    Time         Minutes   Markers
======================================  ===========  ========  ==============
LU.c with LU.c1                         18:55-20:43  108       0
LU.a                                    18:55-19:21  26        0
LU.d                                    18:55-19:45  50        0
LU.d1                                   20:10-21:07  57        0
metal, via, TopMetal, filler and slit   19:43-20:10  27        0
main deck, back end (tiles)             19:21-19:43  22        0
main deck, wells                        19:45-19:58  13        0
main deck, front end (tiles)            19:58-20:19  21        0
density                                 18:55-19:28  33        TM2.c only
the rest of the extra rules (AFil,      18:55-       \         not ended at
NW, pSD, Cnt and others: 179 rules)                            the time of
                                                               writing
======================================  ===========  ========  ==============

The metal and filler group is clean on the present fill, so the kit's deck
confirms T5's fix on this revision. Density, from the kit's density deck in
this run: Activ 36.56%, GatPoly 22.78%, Metal1 36.78%, Metal2 37.62%, Metal3
36.51%, Metal4 40.84%, Metal5 46.11%, TopMetal1 51.91%; no window marker,
so M4Fil.h (T6) is gone on this revision, and TM2.c (the chip's layer,
``signoff/pending``) is the only density marker. The own measurement gave
the same global figures (runs/fill.rst). Memory of the run: 27 GB at most
(19:27), and about 11 GB once only two parts ran.

The rest of the extra rules had run 165 minutes when the machine was
replaced and the run ended with it: **no verdict** on this revision.

Base, present fill (commit 72df6e3): first verdict
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/aoa_decks.toml -j 8 --only drc`` (the command of
``make decks-base``, without the lock) on a new machine: checkout of
0b8b29f, later 72df6e3 (documents only), with a fresh build folder, whose
``make fill`` drew the same three filled GDS files as 5734b47, byte for
byte (runs/fill.rst). Patience 2, so each part had 360 minutes. Started
22:04, ended 02:16 (4 hours 11 minutes; the first 17 minutes read the GDS
and held it to the database). Beside it ran three release runs that the
kernel killed for memory (runs/release-72df6e3.rst) and, for 30 minutes,
an exploratory copy of the rest of the extra rules.

**Verdict: SIGNOFF PARTIAL (``--only drc``), drc OPEN, 3 of 4 items
passed; the one item that failed is TM2.c, on the pending list.** Every
rule of the main deck and of the extra deck passed, and the density deck
gave TM2.c alone. Parts, from the files of ``build/signoff/aoa-decks/drc``:

======================================  ===========  ========  ==============
Part                                    Time         Minutes   Markers
======================================  ===========  ========  ==============
the rest of the extra rules (179        22:22-02:15  233       0
rules: AFil, NW, pSD, Cnt, Seal and
others)
LU.c with LU.c1                         22:22-00:38  136       0
LU.a                                    22:22-22:53  31        0
LU.d                                    22:22-23:24  62        0
LU.d1                                   23:58-01:02  64        0
metal, via, TopMetal, filler and slit   23:18-23:58  40        0
main deck, back end (tiles)             22:53-23:18  25        0
main deck, wells                        23:24-23:45  21        0
main deck, front end (tiles)            23:45-00:10  25        0
density                                 22:22-23:08  46        TM2.c only
======================================  ===========  ========  ==============

The rest of the extra rules runs flat on one core and sets the time: from
00:38 to 02:15 nothing else of the deck ran. The exploratory copy, with a
line printed after each of its 375 derived layers, showed why: in flat
mode (sign-off's setting for this part) it derived 4 layers in the 8
minutes after reading the GDS, one boolean of two front-end layers over
the whole die taking 4 minutes 46 seconds (Activ with GatPoly). The same
copy in deep mode with 4 threads derived 84 in the first 14 minutes; it was
stopped then for memory, so no time of the whole part in deep mode is
known, and its markers were not read.

Density of the base on the present fill, from the kit's density deck in
this run: Activ 36.55%, GatPoly 22.80%, Metal1 36.79%, Metal2 38.07%,
Metal3 37.25%, Metal4 41.18%, Metal5 47.35%, TopMetal1 51.91%, TopMetal2
0.00% (TM2.c); no window marker. The own measurement gave the same
global figures on every metal (runs/fill.rst). The metal and filler group
is clean, which confirms T5's fix on the base too.

Memory: the run held 25 to 27 GB while four parts ran (22:22 to 00:10), 17
GB with three, and 13.5 GB (its own process 5.7 GB, the rest of the extra
rules 6.2 to 7.8 GB) from 01:02. A release run of sign-off alone needs
about 35 GB at its DRC and LVS checks (its own process 19.7 GB), so none
fits beside any part of a decks run on this machine's 47 GB.
