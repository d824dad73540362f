fill
----

The fill stage (specification, section Fill) on the routed databases of
commit ``3e8484f``'s layout, which releases 1.0 and 1.1 and commits 34e6c32
and ad5e980 rebuild byte for byte (the routed DEF of each revision has the
same SHA-256 as in the release run of af42eea).

Density before fill
~~~~~~~~~~~~~~~~~~~

Sign-off's ``drc`` with ``decks.density = true`` on the base's GDS before
any fill (configuration ``signoff/aoa_decks.toml``, an exploratory run with
its own ``--out``) listed 137 density markers: the global minimums AFil.g
(Activ), M1.j to M5.j, TM1.c and TM2.c, and window minimums M1Fil.h (1
window), M2Fil.h (34), M3Fil.h (31), M4Fil.h (29) and M5Fil.h (34). The
kit's density deck run by hand on the same GDS gave Activ 34.0%, the
metals 15 to 28% and TopMetal1 9.2%. The extra rules that finished on that
GDS (LU.a, LU.d, LU.c, and the metal and slit group) and the main deck
left no marker. The group of the remaining extra rules was killed by the
kernel when memory ran out, with two slack runs beside the drc run (the
drc run alone holds about 27 GB), and LU.d1 was stopped unfinished when the
filled GDS was ready; neither result counts.

Fill figures
~~~~~~~~~~~~

``make fill`` on the three revisions, 5 to 7 workers, about 70 s a
revision for each of its two fills (``build/REVISION/results/fill.txt``),
with the keep-outs of the last row of the timing table below. The first
figure is the first fill's (commit 34e6c32), the second the fill of
ad5e980, which drops every shape that breaks the kit's filler rules
(section Filler rules):

==========  ==============  ======================  ======================
Layer       Base            First revision          Second revision
==========  ==============  ======================  ======================
Activ       2.6 / 2.6%      2.6 / 2.6%              2.6 / 2.6%
Metal1      8.7 / 8.7%      8.6 / 8.6%              8.6 / 8.6%
Metal2      23.7 / 23.6%    23.2 / 23.1%            23.2 / 23.1%
Metal3      20.3 / 20.2%    19.5 / 19.4%            19.5 / 19.4%
Metal4      22.8 / 22.7%    22.1 / 22.1%            22.1 / 22.1%
Metal5      32.6 / 32.6%    31.5 / 31.5%            31.3 / 31.3%
TopMetal1   43.9 / 43.9%    43.9 / 43.9%            43.9 / 43.9%
==========  ==============  ======================  ======================

Fill as a share of the die. The density that sign-off's deck measured on
the base's first fill, with the drawn shapes: Activ 36.55%, GatPoly 22.80%,
Metal1 36.79%, Metal2 38.19%, Metal3 37.32%, Metal4 41.08%, Metal5 47.35%,
TopMetal1 51.91%, every rule met but TM2.c (runs/decks.rst).

Filler rules
~~~~~~~~~~~~

The base's decks run on the first fill listed 2,308 markers of the kit's
filler rules (runs/decks.rst). Each grid square was clipped to the free
area and its narrow parts removed by sizing down and up; where two kept
parts of a square met at a corner, or two parts of neighbouring keep-outs'
leftovers touched corner to corner, the fill held necks under 1 um and
gaps under 0.42 um, which the kit measures Euclidean. Since ad5e980 the
fill stage drops every shape that holds such a place, and
``scripts/fill_rules.py`` measures width and spacing of every fill:

==========  =============================  =================================
Layer       First fill: width / space      Fill of ad5e980: shapes dropped
            markers (own check = deck)     (base / first / second)
==========  =============================  =================================
Activ       0 / 0                          0 / 0 / 0
Metal1      0 / 39                         78 / 78 / 78
Metal2      950 / 390                      1,223 / 1,167 / 1,166
Metal3      402 / 325                      783 / 702 / 700
Metal4      102 / 54                       158 / 151 / 151
Metal5      22 / 24                        49 / 50 / 50
TopMetal1   0 / 0                          0 / 0 / 0
==========  =============================  =================================

The own check then finds no marker on any revision's fill. A shape is
dropped whole, so removing one never narrows or crowds another.

Timing with fill
~~~~~~~~~~~~~~~~

Sign-off's extraction reads no fill: the base's nets extracted from the
routed DEF and from the same DEF with the whole die drawn as fill shapes
of the database (``dbFill``) had the same number of segments and coupling
capacitors, and the same total capacitance to 0.01 pF (1,554.11 pF at
typical). The same plate drawn as a supply wire changed both. So the fill
is timed with its rectangles drawn as wires of one grounded supply net
(``make fill-timing``): sign-off's slack check extracts and times that DEF,
and ``scripts/fill_slack.py`` reads its figures. Grounded fill couples more
than floating fill does, so the setup figures are bounds on the low side.

Each row is one fill and sign-off's slack check on it, setup at the slow
corner in functional mode, the worst of all three checks where more than
one revision ran:

====================================================  ============  ========  ==============================
Fill                                                  Revisions     Setup     Note
====================================================  ============  ========  ==============================
no keep-out at critical wires                         base          -0.086    3 endpoints miss; total
                                                                              capacitance at typical +12.1%
2 um / 1 um at the nets of each endpoint's worst      base, second  +0.028    259 nets in the base
path under 0.35 ns in the fill session                              
the same under 0.50 ns                                base, first   -0.018    1,900 nets; the missing paths
                                                                              were not their endpoints'
                                                                              worst in the fill session
2 um / 1 um at every net with a pin under 0.50 ns     base, first   -0.017    3,267 nets in the base; the
                                                                              first revision's worst path
                                                                              had both its long nets kept
                                                                              clear and still missed
3 um / 1.5 um / 1 um at every net with a pin under    all three     +0.024    3,267, 4,554 and 4,571 nets
0.50 ns (kept)
====================================================  ============  ========  ==============================

Keep-outs are given on the wire's own layer, on the layers just above and
below, and on the layers two above and below. The kept fill gave, with
sign-off's figures of the same layouts without fill in the release run of
af42eea; the fill of ad5e980 (3,255, 4,545 and 4,568 critical nets) gave
the same figures in ``make fill-timing`` (runs/release-34e6c32.rst):

==================  ==================  ==================  ==================
Revision            func setup, slow    func hold, fast     shift setup / hold
==================  ==================  ==================  ==================
base                +0.028 (+0.177)     +0.044 (+0.021)     +0.481 / +0.044
first revision      +0.027 (+0.177)     +0.046 (+0.021)     +0.489 / +0.046
second revision     +0.024 (+0.172)     +0.046 (+0.021)     +0.489 / +0.046
==================  ==================  ==================  ==================

Hold improves with fill at every corner: the data paths slow down more
than the capture clocks.

The fill of the late changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A revision's fill against the previous one's (``scripts/fill_diff.py`` on
the two ``fill_boxes.txt``), as a share of both revisions' rectangles on
the layer:

==========  ==================  ===================
Layer       base to first       first to second
==========  ==================  ===================
Activ       0                   0
Metal1      0.41%               0.04%
Metal2      2.69%               0.26%
Metal3      5.50%               0.31%
Metal4      3.82%               0.85%
Metal5      5.02%               1.18%
TopMetal1   0                   0
==========  ==================  ===================

The fill of ad5e980; the first fill gave the same to 0.05 points.

Activ and TopMetal1 keep their fill, so a late change leaves those masks as
they were. On Metal1 to Metal5 the fill changes where the edits' wires run
and where nets became critical: the first revision has 1,287 more critical
nets than the base, whose keep-outs account for most of its change on
Metal3 to Metal5.

Metal density in windows
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/fill_density.py`` on the filled GDS of ad5e980 (drawn shapes and
fill, datatypes 0 and 22, in 800 um windows stepped by 400 um), written
after the second revision's decks run found M4Fil.h; lowest window of each
layer, in %:

==========  ==============  ==============  ==============
Layer       Base            First revision  Second revision
==========  ==============  ==============  ==============
Metal1      31.94           31.93           31.93
Metal2      29.85           28.56           28.56
Metal3      29.98           27.40           27.40
Metal4      25.15           23.45 (2 under  23.45 (2 under
                            25%)            25%)
Metal5      31.14           29.69           29.66
==========  ==============  ==============  ==============

On the second revision it finds the deck's two Metal4 windows with the
deck's figures (24.05% and 23.45%), and fails there. That first version
merged each metal over the whole die, and its global figures were higher
than the deck's (Metal1 45.4% against 36.8%, Metal5 48.5% against 46.1%).
Since commit 5734b47 it merges and clips the shapes in 400 um tiles of
KLayout's tiling processor and adds the tiles up: on the GDS that the
second revision's decks run measured (sign-off's ``drc/density.gds`` of
that run, the fill of ad5e980) it gave the deck's global figure on every
metal (36.78, 37.62, 36.51, 40.42 and 46.11%) and the deck's two Metal4
windows, to the hundredth of a point. Why the whole-die merge read high
was not looked into.

Keep-outs that yield to density (commit 643bfb3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill stage now measures each metal in the kit's windows after drawing
the fill with the keep-outs at critical wires, and where a window stays
under 26%, every grid square wholly inside it takes the fill drawn with the
keep-outs scaled to three quarters, then a half, a quarter and none, one
step at a time for the windows still under 26% (specification, section
Fill). ``make fill`` on the checkout of 5734b47 (build folder of ad5e980's
layouts), from ``build/REVISION/logs/fill_gds.log``. That log printed, as
its lowest figure, the window after each step; since commit 0b8b29f it
prints the lowest window before and after each step, and ``make fill`` on
a fresh build folder of 0b8b29f printed the same figures as below and drew
the same three GDS files, byte for byte:

=================  =====================  ===================  ================
Revision           Metal4 windows under   After each step      Grid squares of
                   26% (lowest before)    (lowest)             the last step
=================  =====================  ===================  ================
base               1 (25.15%)             0.75: 25.59,         20,164
                                          0.5: 25.99,
                                          0.25: 26.39
first revision     4 (23.45%)             0.75: 24.25,         45,582
                                          0.5: 24.96,
                                          0.25: 25.86,
                                          none: 26.67
second revision    4 (23.45%)             the same             45,582
=================  =====================  ===================  ================

No other metal had a window under 26%. ``scripts/fill_density.py`` (tiled)
on the three filled GDS files, lowest window and global density in %:

==========  ==============  ==============  ==============
Layer       Base            First revision  Second revision
==========  ==============  ==============  ==============
Metal1      31.94 / 36.79   31.93 / 36.78   31.93 / 36.78
Metal2      29.85 / 38.07   28.56 / 37.64   28.56 / 37.62
Metal3      29.98 / 37.25   27.40 / 36.53   27.40 / 36.51
Metal4      26.39 / 41.18   26.67 / 40.91   26.67 / 40.84
Metal5      31.14 / 47.35   29.69 / 46.25   29.66 / 46.11
==========  ==============  ==============  ==============

Fill as a share of the die changed only on Metal4: 22.8% (base), 22.6%
and 22.5% (was 22.7, 22.1 and 22.1%). SHA-256 of the filled GDS files:
base ``91a45919``, first revision ``21c27039``, second ``9a75bf27``.

``make fill-timing`` on this fill, sign-off's slack check (4 cores each,
three side by side, 15 minutes), in ns:

==================  ==================  ==================  ==================
Revision            func setup, slow    func hold, fast     shift setup / hold
==================  ==================  ==================  ==================
base                +0.028              +0.044              +0.481 / +0.044
first revision      +0.023              +0.046              +0.488 / +0.046
second revision     +0.023              +0.046              +0.489 / +0.046
==================  ==================  ==================  ==================

Against the fill of ad5e980, the revisions lost 4 and 1 ps of setup; the
base, whose window took a quarter of the keep-outs, none. Changes between
revisions (``scripts/fill_diff.py``): base to first revision 0, 0.41, 2.69,
5.50, 4.38, 5.02 and 0% on Activ, Metal1 to Metal5 and TopMetal1; first to
second 0, 0.04, 0.26, 0.31, 0.83, 1.18 and 0%. Metal4 changed more from the
base to the first revision (4.38% against 3.82%), since the base's window
yields one step less.
