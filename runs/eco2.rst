eco2
----

The second late change (element disable) on the first revision's routed
database, from ``make eco2`` on a clean checkout of ``3e8484f``.

The change by module: the register file gets ``cfg_element_disable`` (6
flops on ``core_clk`` leaves, with its write decode copied from the changed
netlist, 24 gates) and its read-back (a decode of word 0x005 and an
``a21o`` in front of each of ``reg_rdata[5:0]``). The solver gets 15
baseline enables (``nor2``) and an ``and2`` in front of the weight
registers of all eight slots for each baseline, and an ``a21o`` in front of
``result_degraded`` that sets it for a loaded, not overrun reply while any
element is disabled. These gates are written by hand in
``eco/eco2/edits.tcl``, because a copied cone of the weight registers would
hold the 15 count comparators.

The first run placed each inserted gate at the median of all its pins, and
``eco2_read_4`` landed far from ``reg_rdata[4]`` (-0.050 ns in the flow).
An inserted gate now stands by its loads, and the same path reads +0.925
ns at the new cell.

==============================  ==========  ==========
Figure                          First rev.  Second rev.
==============================  ==========  ==========
cells added by the edits        \           73
cells added by repair           \           33
cells removed / resized / moved \           0 / 0 / 0
added, resized or moved         \           106 of 300
clock slots used                \           6 on 3 leaves
nets routed again               \           163
flow setup, slow (ns)           +0.422      +0.417
flow hold (ns)                  +0.005      +0.005
router DRC, antenna             0, 0        0, 0
==============================  ==========  ==========

Sign-off's equivalence with the reference netlist and its frozen check
passed on this database in a working run; the own checks passed as for the
first revision. The whole sign-off run of this revision is in the README's
status.
