Runs
====

Every run of the layout flow that decided something, newest last. Slack is
sign-off's on extracted wires at the slow corner (setup) and the worst corner
(hold) where a sign-off timing run was made, else the flow's own. Overflow is
global routing's tracks over the adjusted capacity after the stage's first
route (no edge was short of tracks in any run listed but
channel-blockage-kept). Area is the standard-cell and macro area over the
core.

==============================  ==============  ========  =========  ========  ========  ======  ========================
Run                             Stage reached   WNS (ns)  TNS (ns)   Hold      Overflow  DRC     Area
==============================  ==============  ========  =========  ========  ========  ======  ========================
channels-80um                   global route    \         \          \         ~14,000   \       \
first-routed-signoff            GDS             -0.671    -24.98     +0.064    173       0       4.44 mm2, 59%
reset-tree-and-repair-margin    GDS             +0.348    0          +0.044    173       0       4.47 mm2, 59%
cap-margin-40                   GDS             \         \          \         \         0       \
macro-lead-step                 clock tree      \         \          \         \         \       \
signoff-4fbee31                 GDS             met       0          met       173       0       4.47 mm2, 59%
placement-repair                placement       +0.19     0          \         \         \       4.29 mm2, 57%
route-repair                    GDS             +0.376    0          +0.070    6         0       4.46 mm2, 59%
corridor-40                     GDS             +0.40     0          +0.07     6         0       4.47 mm2, 59%
signoff-d589ab2                 GDS             +0.151    0          +0.058    6         0       4.47 mm2, 59%
signoff-0e36282                 GDS             +0.376    0          +0.070    47        0       4.46 mm2, 59%
signoff-60bf36a                 GDS             +0.376    0          +0.070    47        0       4.46 mm2, 59%
overflow-base                   GDS             +0.62     0          +0.08     47        0       4.46 mm2, 59%
channel-blockage-kept           global route    \         \          \         21,030    \       \
channel-blockage-60             global route    +0.31     0          +0.07     5         \       \
inner-lane-40                   global route    +0.28     0          +0.08     1         \       \
overflow                        GDS             +0.177    0          +0.021    0         0       4.47 mm2, 59%
eco1                            GDS             +0.177    0          +0.021    0         0       4.48 mm2, 59%
eco2                            GDS             +0.172    0          +0.021    0         0       4.48 mm2, 59%
signoff-3e8484f                 GDS             +0.177    0          +0.021    0         0       4.47 mm2, 59%
release-8c899c0                 GDS             +0.172    0          +0.021    0         0       4.48 mm2, 59%
release-af42eea                 GDS             +0.172    0          +0.021    0         0       4.48 mm2, 59%
release-34e6c32 (base, fill)    GDS             +0.177    0          +0.021    0         0       4.47 mm2, 59%
release-72df6e3 (base, eco1)    GDS             +0.177    0          +0.021    0         0       4.47 mm2, 59%
relayout (base)                 GDS             +0.408    0          +0.069    1         0       4.50 mm2, 60%
relayout (eco1)                 GDS             +0.408    0          +0.027    \         0       4.51 mm2, 60%
relayout (eco2)                 GDS             +0.384    0          +0.027    \         0       4.51 mm2, 60%
==============================  ==============  ========  =========  ========  ========  ======  ========================

``signoff.csv`` holds the main figures of the last record run of each
revision, written by ``signoff run signoff/aoa.toml --record`` and its
counterparts for the two revisions. The row of the release gives the worst
of its three runs. The records below give cause and
fix. Runs before the commit that added the
flow (``Constraints by mode and the layout flow to GDS``) were made on the
working tree just before it, and their databases are not kept.

.. include:: channels-80um.rst
.. include:: first-routed-signoff.rst
.. include:: cap-margin-40.rst
.. include:: macro-lead-step.rst
.. include:: signoff-4fbee31.rst
.. include:: placement-repair.rst
.. include:: route-repair.rst
.. include:: corridor-40.rst
.. include:: signoff-d589ab2.rst
.. include:: signoff-0e36282.rst
.. include:: overflow.rst
.. include:: eco1.rst
.. include:: eco2.rst
.. include:: signoff-3e8484f.rst
.. include:: release-8c899c0.rst
.. include:: release-af42eea.rst
.. include:: equiv-chain.rst
.. include:: fill.rst
.. include:: release-34e6c32.rst
.. include:: release-5734b47.rst
.. include:: release-72df6e3.rst
.. include:: decks.rst
.. include:: relayout.rst
