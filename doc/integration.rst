Angle-of-arrival validator: integration notes
=============================================

The block is one hard macro, ``aoa``, for the payload chip's top. This page
gives what the chip team needs to place, power, clock and time it. The ports
and their behaviour are in the interface document (Angle-of-arrival
validator: interface).

Hand-off views
--------------

``make views`` builds every view of each revision from its routed database
into ``build/aoa/views/`` (base), ``build/eco1/views/`` (first revision)
and ``build/eco2/views/`` (second revision). The small views are also
committed, in ``views/aoa/``, ``views/eco1/`` and ``views/eco2/``, so the
chip team can read the abstract, the timing models, the constraints and the
pin order from a checkout without running the flow. The GDS, the routed
netlist and the SPEF files stay in the build folder.

====================================  ===============================================  ==============
File                                  Content                                          Committed
====================================  ===============================================  ==============
``aoa.gds``                           layout, with the kit's cells and macros merged   no
``aoa.lef``                           abstract with pins, obstructions and antenna     yes
                                      figures
``aoa_slow.lib``                      timing model at 1.08 V, 125 C                    yes
``aoa_typ.lib``                       timing model at 1.20 V, 25 C                     yes
``aoa_fast.lib``                      timing model at 1.32 V, -40 C                    yes
``aoa_CORNER.spef``                   extracted parasitics per corner                  no
``aoa.v``                             routed netlist with scan chains, fill removed    no
``aoa_func.sdc``, ``aoa_shift.sdc``   constraints per mode, plain SDC                  yes
``aoa_pins.txt``                      outline and pin order per edge                   yes
``reports/MODE_CHECK_CORNER.rpt``     setup at slow and hold at fast for each mode,    yes
                                      timed from these files alone
``reports/spef_scale.txt``            capacitance of the SPEF files as the timer       yes
                                      reads them
``reports/ir_drop.txt``               static IR drop from the sign-off run             from the
                                                                                       release run
``manifest.txt``                      size and SHA-256 of every file above             from the
                                                                                       release run
====================================  ===============================================  ==============

Every committed file is generated, and its first line is a comment that
names the make target and the script that wrote it. That line replaces the
comment in which our writers stamp their own name and version, so a tool
update alone does not change a view. ``make committed-views`` copies the
built files into the three folders byte for byte (``make
committed-views-eco1`` copies one revision). Each sign-off run holds the
committed abstract, timing models, constraints and pin order to the ones
that make has just built from the same checkout (``[[rebuilt]]`` in the
sign-off configurations). The timing models are compared figure by figure
within sign-off's tolerance, and the other files must be equal.

The IR-drop report and the manifest are written by the sign-off target of
each revision (``make signoff-base``, ``make signoff-eco1`` and ``make
signoff-eco2``) after its run. ``scripts/views_ir.py`` copies the drop only
when the run read the same DEF. A rebuild of the views removes both files,
because they belong to one sign-off run of exactly those views. They are
committed from a release run, and ``make committed-views`` names each one
that is missing.

Constraints and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

The two SDC files are written by ``write_sdc`` from the routed database with
the clock tree built and all three corners loaded. They hold the clocks,
case analysis, uncertainties, derates, exceptions, port drivers and loads of
the sign-off constraints, and every port budget already counts from the mean
clock arrival: it is written against the clock pin of the one register that
lies nearest that mean at every corner (``-reference_pin``). They source no
other file and need no procedure of their own, so any SDC reader takes them
with the netlist. Note that the sg13g2_buf_4 drivers and 20 fF loads are
those that the block was signed off with, not the chip's.

The three SPEF files share one extraction, which is also sign-off's.
``aoa_typ.spef`` holds it with the kit's nominal rules. Sign-off takes the
nominal capacitance times 1.12 at the slow corner and times 0.88 at the fast
one, so ``aoa_slow.spef`` and ``aoa_fast.spef`` are copies of the typical
file that differ only in the capacitance unit, ``*C_UNIT 1.12 PF`` and
``*C_UNIT 0.88 PF`` (``flow/views_spef.tcl``). Resistance is nominal in all
three. A reader that took every SPEF file in picofarads would time the slow
corner with 12% too little wire capacitance, so the unit must be honoured.

The timer that sign-off and our timing sessions use reads the scaled unit.
``scripts/views_spef_scale.tcl`` loads the routed netlist, reads the typical
file and then each scaled one, and compares the wire capacitance of the net
with the most wire and the sum over all nets. It fails the views when a
file's unit is not sign-off's factor or when the timer reads another ratio.
For the base it reports (``reports/spef_scale.txt``)::

  net with the most wire: clknet_0__001537_
  file           C_UNIT      net (pF)    ratio  all nets (pF)    ratio  factor
  aoa_typ.spef   1 PF        0.230230 1.000000       1554.108 1.000000    1.00
  aoa_slow.spef  1.12 PF     0.257858 1.120000       1740.601 1.120000    1.12
  aoa_fast.spef  0.88 PF     0.202602 0.880000       1367.615 0.880000    0.88

A copy of ``aoa_slow.spef`` with its unit set back to 1 PF fails the check
(run record views-committed). A chip team that times the block in another
tool should first check that the tool reads the same figures. Timed from
these files alone, every setup endpoint at the slow corner and every hold endpoint
at the fast one, in both modes, came within 1 ps of sign-off's slack on the
same database (run record views-sdc).

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session of its own with only that corner
loaded, so that the fast model does not carry the slow clock-to-output. The
functional constraints are read without their port drivers and loads, so
that neither enters a boundary arc. Setup and hold values count from the
clock edge at the block's ``core_clk`` or ``fabric_clk`` pin, so they hold
the block's clock insertion delay. For example, ``dsc_tag[0]`` must be held
for 1.71 ns after the edge at the pin at the slow corner, because the
capturing register sees the edge about 2.6 ns later. The insertion delay is
also given as minimum and maximum clock tree path arcs on both clock pins.
The check values include the block's 5% derates. The clock-to-output delays
do not, because the chip's timer derates the model's arcs like those of any
cell. Uncertainty is left to the chip. Path exceptions with ``-through`` or
``-to`` are not carried into the models, so a model can be tighter than the
block. Against the block's own timing of the same paths, boundary arcs at
every corner agreed within 4 ps (run record views-models).

Abstract
~~~~~~~~

The chip's antenna check sees only what the abstract states at each pin.
Every input pin that reaches a cell carries ``ANTENNAMODEL OXIDE1`` and
``ANTENNAGATEAREA`` with the gate area of all cell inputs on its net, which
is the port buffer or a hold delay cell (0.18 um2 for a sg13g2_buf_1). Every
output pin carries ``ANTENNADIFFAREA`` with the diffusion area of its
driver, and the 13 inputs that have an antenna diode carry the diode's as
well. The abstract writer puts these lines in itself, so none is added
afterwards. ``scripts/lef_antenna.tcl`` checks each pin's figures against
the routed database and the kit's cell LEFs, and checks that the abstract
reads after the technology LEF without a warning. It fails the views on any
difference. The 16 ``dsc_reserved`` inputs and ``ahb_htrans[0]`` reach no
cell in the base design and carry no antenna figure.

Outline and pins
----------------

The die is 3384.96 by 2268.00 um and the core 3364.80 by 2245.32 um. The
long edges face north and south. Signal pins sit on Metal4 on the north and
south edges (1.92 um pitch) and on Metal3 on the west and east edges
(2.52 um pitch).

=======  =====  ==================================================================
Edge     Pins   Interfaces
=======  =====  ==================================================================
north    502    descriptors and claimed positions, ``xbus_in`` in the centre third
south    332    reports, ``xbus_out`` under ``xbus_in``, ``core_clk`` and
                ``core_rst_n`` at the centre
west     131    samples and the test pins, below the macro bank
east     89     AHB-Lite, ``irq``, ``fabric_clk`` and ``fabric_rst_n``, below the
                macro bank
=======  =====  ==================================================================

Bit i of ``xbus_in`` and bit i of ``xbus_out`` share one x, so the chip can
run the crossing bus straight through the block.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. Its pins are the TopMetal1
straps, 4 um wide every 100.8 um, running north to south over the whole core.
TopMetal2 is left free for the chip. The block was signed off with the
chip's TopMetal2 straps taken as 10 um wide every 100 um and the feed at
every crossing with the block's straps, which gave a static drop of 0.13%
on VDD and 0.21% on VSS in all three revisions (their release runs on the
layouts built from the mended RTL). A chip grid with wider spacing will raise the
block's drop, and the two drops add: the chip must keep its own share
of the 3% limit.

Fill
----

``aoa.gds`` is filled inside the block's outline on Activ, Metal1 to Metal5
and TopMetal1, on the kit's filler datatype in the top cell (specification,
section Fill). Sign-off's density deck found every density rule on those
layers met over the block's own area, globally and in every window, on the
base's first fill (commit 34e6c32), which had up to 0.1 points more on
each layer than the fill of ad5e980. On the layouts built from the
mended RTL, the density deck found every such rule met on the fill of all
three revisions; the fill's own density measurement
passes on all three revisions, with no 800 um window under the minimum,
and the README's status gives the decks runs. With its fill drawn as
grounded wires, each revision meets setup and hold at every corner, with
setup at the slow corner +0.170 ns (base and first revision) and
+0.213 ns (second revision; run record runs/relayout.rst).

The chip's own fill must therefore:

* add nothing inside the block's outline on Activ, GatPoly, Metal1 to
  Metal5 or TopMetal1: take the outline, grown by 1 um, as a keep-out of the
  chip's fill on those layers;
* keep the kit's filler spacings to the block's shapes at the outline, which
  holds its own fill at least 1 um inside the edge (3 um on TopMetal1);
* supply all the TopMetal2 over the block. The block draws none, so over
  its 7.68 mm2 the chip's TopMetal2 straps and fill alone make the density
  that the kit's rules TM2.c (at least 25%) and TM2.d (at most 70%) judge
  over the whole chip. A chip whose TopMetal2 is at 25% or more everywhere
  else needs at least 25% over the block as well; straps of 10 um every
  100 um, as taken for the block's IR drop, give 10%, so the chip's fill
  must add about 15% more, in squares of 5 to 10 um 3 um apart and 3 um
  from the straps (TM2Fil rules).

TopMetal2 over the block lies above its TopMetal1 straps and fill, and the
block's signal wires run on Metal5 and below. The capacitance that the
chip's TopMetal2 adds to them was not timed here.

Clocks and resets
-----------------

``core_clk`` enters at the south centre. Its mean insertion delay inside
the block is 2.53 ns at the slow corner and 1.17 ns at the fast one, and
the macro clocks run 1.08 ns (slow) and 0.45 ns (fast) ahead of the
register leaves by design. ``fabric_clk`` has 0.64 ns (slow) and 0.30 ns
(fast) of insertion delay. These are the clock report's figures for the
routed base laid out from the mended RTL; the two revisions add sinks to
existing leaves only, and their mean insertion delay is the same to 1 ps
(section Revisions).
Port budgets are counted from the mean clock arrival at the registers, so the
chip should balance its own clock to that mean.

``core_rst_n`` may be asserted and released at any time. The core leaves
reset at the third ``core_clk`` edge after the release. ``fabric_rst_n``
must be released synchronously to ``fabric_clk``, as the AHB-Lite bus reset
is. Each reset must stay low for at least 200 ns.

Test
----

In shift mode ``test_mode`` and ``scan_en`` are high and both clocks run at
up to 20 MHz. There are 16 chains: chain 0 holds the 88 ``fabric_clk`` flops,
and chains 1 to 15 hold the base's ``core_clk`` flops, 1,599 each. The
order of each chain is in the routed netlist. The clock gates are open while
``scan_en`` is high. ``test_mode`` bypasses the core reset synchronizer, so
the tester holds the core reset.

Revisions
---------

The block is handed over in three revisions, each with its own views. The
pins, their order, the outline, the supplies and the power grid are the
same in all three; the frozen-layout check compares the macros' places and
orientations, every supply wire and pin, the outline and every pin shape
with the previous revision, and the clock tree gains only the new sinks.

First revision: pulse window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dsc_reserved`` is read from this revision on: bits 6:0 and 13:7 give the
first and last pulse of a window that screening skips, and bit 15 makes it
valid (interface document, section First revision: pulse window). Bit 14
is unused. The 16 inputs now reach the queue's window registers, so their
abstract pins carry gate areas like the other descriptor inputs. The
revision adds 72 registers (the queue's windows and the token allow bit)
and no register to the map. Its setup at sign-off is the base's
(+0.408 ns), and its hold at the fast corner +0.027 ns against the base's
+0.069 ns, on the paths from the window inputs.

Second revision: element disable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register word 0x014, reserved before, becomes ELEMENT_DISABLE (bits
5:0, reset 0, not shadowed); a disabled element's baselines get weight 0
and set the report's degraded bit (interface document, section Second
revision: element disable). The revision includes the first and adds 6
registers. The ports are unchanged.

Clock and supply figures
~~~~~~~~~~~~~~~~~~~~~~~~

The clock report of each revision's own checks gives these figures for the
routed databases built from the mended RTL, each read from its final
database; the IR drop and power come from each revision's sign-off run
(README, section Status). The revisions hang their new flops on existing
leaves, so the tree, its insertion delay and the grid are those of the base.

======================================  ==========  ==========  ==========
Figure                                  Base        First rev.  Second rev.
======================================  ==========  ==========  ==========
``core_clk`` register sinks             23,985      24,057      24,063
mean insertion, slow / fast (ns)        2.527 /     2.527 /     2.527 /
                                        1.170       1.170       1.170
arrival spread, registers, slow (ns)    0.164       0.305       0.305
macro lead, slow / fast (ns)            1.076 /     1.077 /     1.077 /
                                        0.453       0.453       0.453
``fabric_clk`` mean, slow / fast (ns)   0.639 /     0.639 /     0.639 /
                                        0.298       0.298       0.298
static drop VDD / VSS                   0.13% /     0.13% /     0.13% /
                                        0.21%       0.21%       0.21%
power, workload, typical (mW)           117.7       117.5       117.6
======================================  ==========  ==========  ==========

The spread of register arrivals rose by 141 ps with the first revision's
72 new flops on 34 existing leaves, which brought the largest leaf fanout
from 6 to the limit of 8 (latest register arrival 2.736 ns against 2.595
at slow). Setup at
sign-off stayed within 24 ps of the base, and hold at the fast corner fell
to +0.027 ns on the paths from the window inputs.
