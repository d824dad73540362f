first-routed-signoff
--------------------

The first routed layout passed sign-off's placement, grid, antenna, macro,
routing and clock checks, but not its slack check::

  fail recovery/func/slow_1p08V_125C: -0.67116 ns, u_core_reset.stage2/Q to
       g_ring[2].u_ring.g_macro[1].enable/RESET_B; 13 of 4400 endpoints miss
  fail setup/func/slow_1p08V_125C: -0.64722 ns, u_solver.issue_pass[1]/Q to
       u_solver.operand_b0[12]/D; 131 of 48015 endpoints miss, by 24.98 ns in all

The core reset fans out to about 23,000 registers from the south centre, and
the repair had built it as one chain of 36 buffers, so the ring control
registers at the far edges saw the release late. The solver's operand path
ran 40 cells deep through the phase store read, the calibrated-phase
subtraction and the operand select. The flow's own timing had read -0.58 ns,
because its wire estimate is lighter than sign-off's extraction at the slow
corner's RC.

Fixes: the reset now gets a buffer tree of its own ahead of timing repair,
the repair after the clock tree aims 0.45 ns beyond the clock, and the
solver reads its phase and offset one cycle ahead of issue (RTL, same
behaviour cycle for cycle).

================================  ===========  ===========
Figure                            Before       After
================================  ===========  ===========
setup, func, slow (ns)            -0.647       +0.348
recovery, func, slow (ns)         -0.671       met
hold, worst corner (ns)           +0.064       +0.044
pins over 300 fF at slow          22           7
================================  ===========  ===========
