equiv-chain
-----------

Each revision's proof from its changed RTL to its routed netlist had a link
that nothing proved. The changed RTL was proved against its fresh
synthesis, and the reference netlist (the previous netlist with the edits)
against the routed netlist, but the fresh synthesis against the reference
netlist was left undecided by the checker on 86 compare points of the
screening products (``g_screen[*].u_engine.c_x_im``). Neither change
touches those products. The fresh synthesis builds them anew, because a
change of the text draws the cells anew, so its adder trees and the base's
differ.

We first tried another engine on that pair. Both netlists were cut at every
flop, clock gate and macro (24,349 instances, paired by name and cell) and
compared with ABC's combinational check in Yosys. The whole design ran for
40 minutes without an answer. One engine's 21 bits of ``c_x_im`` alone
(about 1,470 and-nodes on each side) stayed undecided after 180 s, with
under 1% of their nodes found equal, so the trees share almost nothing.
ABC's arithmetic checker claimed a difference there that 128 random input
words did not show, so it was not used.

The fix is a second synthesis of the changed RTL that builds its operators
as the base's synthesis did. Every synthesis run now writes its record of
operator builds, and the second synthesis reads the base's. It takes about
20 s and changes nothing in the layout: the fresh synthesis still supplies
the edits' cones, and the base's netlist is the same byte for byte. The
chain is then three whole proofs, each decided (working runs on the CI
build of commit ``e593198``):

===================================  ============  ============  ==========
Proof                                First rev.    Second rev.   Result
===================================  ============  ============  ==========
changed RTL = second synthesis       23 s          \             equivalent
second synthesis = reference         about 60 s    77 s          equivalent
reference = routed netlist           under 30 s    under 30 s    equivalent
===================================  ============  ============  ==========

::

  Note: [FLOW-063] 297 of 305 operators are built as the file of -like tells
  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

The chain is not split: no register or net is taken as a cut point, and
each proof covers every compare point of its pair, so no separate proof of
cut points is needed.

The second revision's second synthesis follows the base's record in 296 of
305 operators. Its product cones are still not the base's gate for gate (38
against 41 levels in one engine), but they are close enough for the
checker.

Two bad inputs show that the chain fails. Each is a copy of the second
revision's reference netlist, checked against the second synthesis with
the search share of the self-test:

===========================================  ========  ==============================================
Bad input                                    Exit      Checker's words
===========================================  ========  ==============================================
bit 12 of engine 1's ``c_x_re`` inverted     2, 334 s  ``c_x_re[12]$_DFF_P_@1 differs``
``eco2_weight_3`` changed from AND to OR     2, 249 s  ``weight_reg[3]$_DFF_P_@1 differs``
===========================================  ========  ==============================================

Both now run in the self-test (``scripts/selftest.sh chain``), and CI and
``make signoff`` run the three proofs of each revision. In the CI run on a
clean clone of ``af42eea`` the three proofs took 132 s for the first
revision and 144 s for the second (4 and 6 threads), and the chain's
self-test 366 s. With 2 threads the proof of the first revision's second
synthesis against its reference netlist was still searching after 11
minutes and was stopped; with 4 it took 82 s and with 8, 60 s. All eight
proofs of the base and both revisions passed again in the release run
(runs/release-af42eea.rst).
