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

================================  ==========  ==========
Figure                            First rev.  Second rev.
================================  ==========  ==========
cells added by the edits          \           73
cells added by repair             \           33
cells removed / resized / moved   \           0 / 0 / 0
added, resized or moved           \           106 of 300
clock slots used                  \           6 on 3 leaves
nets routed again                 \           163
flow setup, slow (ns)             +0.422      +0.417
flow hold (ns)                    +0.005      +0.005
router DRC, antenna               0, 0        0, 0
================================  ==========  ==========

``signoff run signoff/aoa_eco2.toml --record``, alone on the machine and on a
checkout of ``6c4612e`` with the database above, ended with ``SIGNOFF PASS``
(29 checks)::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       6 of 6 items passed
          note: clock_tree: frozen.except allows 6 changes
  PASS  slack        42 of 42 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           drop/VDD: 0.24392 %, drop/VSS: 0.25275 % (at most 3)
  PASS  mutants      all: 27 of 30 caught, control: 18 of 20
  figures: setup_slack_ns=0.17204 hold_slack_ns=0.021361 power_mw=117.24 eco_disturbance=106
  SIGNOFF PASS

Two of the mutants that the first revision's bench catches survived here:
the slot-phase read of the solver's store (slots 4 to 7) and bit 11 of the
phase in the unwrapping's turn sum. The second revision's forms of the
workload and tables runs disable element 4 from the start, so the baselines
through that element never reach a solve, and no reply brought a turn count
near its rounding point. The tables run now starts with every element
enabled, disables element 4 by a register write in a quiet stretch, and
ends with three replies that each carry a weaker reflection from another
direction, which round turn counts just below and just above half a turn
(verification plan, section on the late changes' runs). The mutants check
alone on the same draw then caught 29 of 30 (control 18 of 20), both by the
tables run. The workload run and its figures did not change. Its release run, on
commit ``8c899c0``, ended with ``SIGNOFF PASS`` (runs/release-8c899c0.rst).
