eco1
----

The first late change (pulse window) on the base's routed database, from
``make eco1`` on a clean checkout of ``3e8484f`` (the same database as in
the working runs before it, byte for byte).

The change by module: the descriptor queue keeps a 15-bit window in each of
its four entries (60 flops, on the entries' own gated clock leaves), the
sequencer tests the head entry's window against the pulse index and carries
the result as a fifth token bit through its 12 token stages (12 flops on
``core_clk`` leaves), and each of the four screening engines gets its
``token_allow`` input from the last stage and a new input gate for
``b_allow``. The engines' filter logic was in the base already, with its
input tied high, so it needed no cell.

The first run placed each new gate once, in the order of the edits, and
the 90-gate window test zigzagged between the queue (x = 1,750 um) and the
pulse counter (x = 2,200 um): the flow read -0.845 ns at
``u_pulse_sequencer.token[0][4]``, through five ``a221oi`` stages with
slews up to 1.27 ns, and the stage reported a pass because it did not yet
test slack. The stage now places new gates in rounds at the median of every
connection (ten rounds here, until nothing moves) and fails on negative
slack::

  eco: placement round 0: new gates moved 1752.8 um in all
  eco: placement round 9: new gates moved 3.8 um in all
  worst setup slack at a pin of a new cell: 0.831 at fanout75300/A

A second issue was the reference netlist. Sign-off's equivalence of the
routed netlist with a fresh synthesis of the changed RTL left 144 register
inputs undecided (``g_screen[*].u_engine.c_x_im``), because the fresh
synthesis builds the screening products differently from the base. The
reference netlist is now the base's synthesized netlist with the same
edits, and the check then passed in 92 s.

================================  ==========  ==========
Figure                            Base        First rev.
================================  ==========  ==========
cells added by the edits          \           180
cells added by repair             \           73
cells removed / resized / moved   \           4 / 0 / 0
added, resized or moved           \           253 of 300
clock slots used                  \           72 on 27 leaves
nets routed again                 \           385
flow setup / hold, slow (ns)      +0.422      +0.422
sign-off setup, slow (ns)         +0.177      +0.177
sign-off hold, fast (ns)          +0.021      +0.021
router DRC, antenna               0, 0        0, 0
================================  ==========  ==========

The 180 cells of the edits are 72 flops, 9 tie-high cells and 99 copied
gates; repair added 29 buffers, 22 inverters and 15 hold delay cells. The
new flops went into chain 15, which grew from 1,590 to 1,662 flops (4.6%
over the others). Sign-off on this database (all checks, working run):
design, bench (10 runs), coverage, mutants, gatesim, structure, crossings,
placement, grid, antenna, macros, slack in both modes and all corners,
electrical, power, IR drop, DRC and LVS passed, with the frozen list
completed and the reference netlist above. The project's own checks passed
on it: four-state reset, scan shift through all 16 chains, clock report
(leaves to the fanout limit of 8), floorplan and scan check, routed-layout
check, frozen-layout check, and the two equivalence proofs (changed RTL
with its synthesis, reference netlist with the routed one).
