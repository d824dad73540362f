views-models
------------

The timing models were written from ``constraints/func.sdc``, whose
``set_driving_cell`` and ``set_load`` lines drive every input with
sg13g2_buf_4 and load every output with 20 fF. ``flow/views.tcl`` now reads
the functional constraints with those two commands skipped. With our model
writer this changes nothing: the models of the signed-off layout written with
and without them are identical byte for byte at all three corners, and so is
a fast model written with sg13g2_buf_1 drivers, 0.3 pF loads and 0.5 ns
input slews. The writer builds every arc as a table over the clock and data
slews and the output load, from zero slew up, so the port conditions never
enter it. The constraints stay without them, so that a writer that does fold
them in cannot.

The arcs below compare each corner's model with the block's own timing of
the same paths. The block was timed on the routed netlist with that corner's
SPEF, the clocks propagated, the 5% derates of the constraints and no
uncertainty, with zero input or output delay at the port, no driving cell
(zero input slew) and no load. Setup is the clock period less the setup
slack, hold the negative hold slack, and clock-to-output the arrival at the
port. The model's figures are its tables at zero slew and the smallest load,
which is also what the timer reads from them. The check values of the model
already include the derates. Its delays do not, since the chip's timer
derates the model's arcs like those of any cell, so the clock-to-output rows
give the model's delay times 1.05 (max) or 0.95 (min). Without the derate
on either side, model and block differ by the same amounts.

====================================  ======  ======  ======  ======  ======  ======  ======  ======  ======
Arc (ns)                              Slow                    Typical                 Fast
------------------------------------  ----------------------  ----------------------  ----------------------
\                                     Model   Block   ps      Model   Block   ps      Model   Block   ps
====================================  ======  ======  ======  ======  ======  ======  ======  ======  ======
``dsc_tag[0]`` setup                  -1.223  -1.223  +0.1    -0.852  -0.851  -0.1    -0.619  -0.619  -0.4
``dsc_tag[0]`` hold                   1.713   1.714   -0.2    1.155   1.155   -0.1    0.815   0.814   +0.4
``smp_data[0]`` setup                 -1.198  -1.198  -0.6    -0.796  -0.796  -0.5    -0.571  -0.570  -0.3
``smp_data[0]`` hold                  1.627   1.626   +0.5    1.068   1.067   +0.6    0.741   0.741   +0.3
``ahb_hwdata[0]`` setup               -0.047  -0.047  -0.2    -0.032  -0.032  -0.2    -0.033  -0.033  -0.1
``ahb_hwdata[0]`` hold                0.294   0.290   +3.7    0.189   0.188   +0.5    0.125   0.125   +0.7
``rpt_data[0]`` clock to out max      3.554   3.554   +0.8    2.230   2.230   +0.8    1.487   1.486   +0.5
``rpt_data[0]`` clock to out min      3.144   3.143   +0.3    1.968   1.968   +0.1    1.322   1.322   0.0
``ahb_hrdata[0]`` clock to out max    1.354   1.353   +0.6    0.843   0.843   +0.3    0.559   0.558   +0.3
``ahb_hrdata[0]`` clock to out min    1.216   1.216   0.0     0.758   0.758   -0.4    0.503   0.503   0.0
====================================  ======  ======  ======  ======  ======  ======  ======  ======  ======

Every arc agrees within 3.7 ps. Where the model is optimistic (a setup,
hold or latest clock-to-output below the block's, or an earliest
clock-to-output above it), it is by 0.6 ps at most. The largest difference,
3.7 ps on the AHB write data hold at slow, makes the model pessimistic.

The input constraints count from the edge at the block's clock pin, so they
hold the insertion delay: ``dsc_tag[0]`` must stay 1.71 ns after the edge at
slow. The models also carry that delay as clock tree path arcs (``core_clk``
at slow: 1.25 ns minimum, 2.57 ns maximum).

Not compared: arcs through path exceptions with ``-through`` or ``-to``,
which the models leave out (the writer says so once at each corner), the
scan ports, and the models in a chip-level session with a real clock tree.
