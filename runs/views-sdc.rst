views-sdc
---------

The hand-off views carried copies of ``constraints/func.sdc``,
``constraints/shift.sdc`` and ``constraints/aoa.sdc``. The mode files source
``constraints/aoa.sdc`` by its path in our checkout, and that file sources
the sign-off command's Tcl procedures by their install path to count the port
budgets from the mean clock arrival. A timing session that holds only the
views stops at the first of these::

  Error: func.sdc, 12 couldn't read file "constraints/aoa.sdc": no such file or directory

The views now get one plain SDC a mode, ``aoa_func.sdc`` and ``aoa_shift.sdc``,
written by ``write_sdc`` from the routed database with the tree built and all
three corners loaded (``flow/views_sdc.tcl``). Each port budget is written
against the clock pin of the register nearest the mean arrival at every
corner. With several corners loaded, ``write_sdc`` named the slow library in
all 672 ``set_driving_cell`` lines, which a session at the fast corner cannot
resolve, so the copy leaves the library out.

The parasitics had to change too. All three SPEF files of the views were the
layout tool's own nominal extraction, which reads 1.8% more capacitance in
total than sign-off's extraction (2.8% median over the nets, and between -2%
and +10% for 90% of them). Scaled to the slow corner, it gave +0.3667 ns of
setup from the views against sign-off's +0.3761 ns. The views now take the
extraction that sign-off makes (``flow/views_spef.tcl``), with the capacitance
times 1.12 at slow and 0.88 at fast. All three files equal sign-off's own but
for the date line.

``scripts/views_timing.tcl`` reads the routed netlist with the kit's cells,
one SPEF and one SDC in a fresh timer session and fails on any warning. A
copy of ``aoa_func.sdc`` with one pin that the netlist lacks, and one with a
call of the sign-off command's procedure, both failed it::

  Warning 363: aoa_func.sdc line 3508, pin 'u_ahb_bridge.no_such_cell/D' not found.
  Error: build/views-dev/bad2/aoa_shift.sdc: Error: aoa_shift.sdc, 3508 invalid command name "at_mean_arrival"

The views of the signed-off layout read cleanly in all four sessions, for
example::

  read build/views-dev/signed/aoa_func.sdc cleanly
  read build/views-dev/signed/aoa_slow.spef cleanly
  func setup slow: 0.3761 ns

==================  ==========  ==========  ==========
Check               Views (ns)  Sign-off    Difference
==================  ==========  ==========  ==========
setup, func, slow   +0.3761     +0.3761     0.0 ps
setup, shift, slow  +0.7729     +0.7729     0.0 ps
hold, func, fast    +0.0698     +0.0698     0.0 ps
hold, shift, fast   +0.0698     +0.0698     0.0 ps
==================  ==========  ==========  ==========

Endpoint by endpoint, over all 54,376 setup endpoints of func at slow and
all 54,307 hold endpoints at fast (54,344 and 49,952 in shift), the views'
slack is within 1.0 ps of sign-off's at slow and 0.4 ps at fast. The
largest differences sit on port paths. Sign-off picks the reference register
nearest the mean at the one corner that it has loaded, while the views' file
names one register for all three.

The routed database in ``build/aoa/results`` is not the signed-off layout.
Its stage stamps hold another ``flow/settings.tcl`` than the committed one,
and sign-off's slack check on it reads +0.114 ns of setup (func, slow),
+1.051 ns (shift, slow) and +0.028 ns of hold (fast). The committed flow
rebuilt in a scratch folder gave the signed-off layout again (the same DEF,
checksum 0f70d62e), and the figures above are from its views. The views of
the other database agreed with its own sign-off figures just as closely
(within 0.2 ps at slow and 1.0 ps at fast).

The views of one revision take about 6 minutes: 1.5 for the extraction,
under 1 for the three models, the abstract and the two SDC files, and almost
4 for the four timing sessions one after another, which could run side by
side.

Not checked: the typical corner from the views, a timer other than the one
that sign-off uses, and the constraints under the chip's own clocks.
