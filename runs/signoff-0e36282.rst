signoff-0e36282
---------------

The whole sign-off run on a clean checkout of commit 0e36282 (``make gds``,
then ``signoff run signoff/aoa.toml --record``), which wrote
``runs/signoff.csv``. The flow took 13 minutes and the checks 37::

  PASS  lock, design, bench, size, coverage, placement, structure, antenna,
        grid, crossings, equiv, mutants, macros, gatesim, parasitics,
        electrical, slack, corners, power, routing, exceptions, constrained,
        clocks, sdc, ir, rtl, goals
  PASS  drc          3 of 3 items passed, 2180 s
          note: the kit's extra rules were not run: decks.extra_rules is
                false in a design of over 10,000 cells
          note: density was not checked
  PASS  lvs          10 of 10 items passed (429,854 instances, 156,425 nets)
  SIGNOFF PASS aoa: 29 passed; not applicable: frozen, rebuilt, levels,
        faults, record

==================================  ==========================================
Figure                              Value
==================================  ==========================================
setup, func, slow                   +0.376 ns (solver issue to operand)
hold, worst corner                  +0.070 ns (fast)
setup, shift, slow                  +0.773 ns
recovery, func, slow                +1.681 ns
port skew, core_clk, slow           0.146 ns (limit 0.5)
power, workload, typical            118.4 mW
static IR drop                      0.13% on VDD, 0.25% on VSS
cells (buffers and ties aside)      121,550
coverage                            99.0% lines, 96.7% branches
mutants                             28 of 30, control 18 of 20
==================================  ==========================================

The mutants check passed, but a new survivor appeared in this draw: the
test enable of store slot 1's weight clock gate stuck at 1, which keeps
that slot's weight register loading. The calibration run was extended so
that held replies are updated after a newer reply with other weights, and
sign-off's function checks on commit 4bc390c then caught it (29 of 30, control
18 of 20). The ``rtl`` check proved every
compare point but 1,459 of 77,409, in the pair correlators' accumulators,
which rest on 20,000 random cycles. Global routing of this layout ended with
47 tracks over the adjusted capacity (run corridor-40), which the project's
own check lists.

The whole run was repeated on a clean checkout of commit 60bf36a, which has
the extended calibration run and the same design, constraints and flow. It
ended with ``SIGNOFF PASS`` (29 passed) and wrote the same ``signoff.csv``;
its mutants check caught 29 of 30 (control 18 of 20), with the three
survivors that the verification plan explains.
