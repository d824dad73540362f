signoff-3e8484f
---------------

``make -k -j3 signoff`` on a clean checkout of ``3e8484f`` built the base
and both revisions, their views, own checks and equivalence proofs, all of
which passed. Its sign-off runs had asked for ``--release --record`` at
once, which the command refuses::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Run again with ``--record`` alone and three runs side by side, the base
ended with ``SIGNOFF PASS``, while the machine ran out of memory and
stopped the two revisions' runs (a single run peaks at 14 to 21 GB). The
base's report lines::

  PASS  slack        setup/func/slow_1p08V_125C: 0.17693 ns, u_solver.head_slot[2] to u_solver.issue_phase[15]
  PASS  ir           drop/VDD: 0.24392 %, drop/VSS: 0.25275 % (at most 3)
  PASS  drc          ran 590 KLayout rules
  PASS  lvs          10 of 10 items passed
  PASS  mutants      29 of 30 caught, control 18 of 20
  PASS  coverage     98.995 % lines, 96.709 % branches
  SIGNOFF PASS aoa: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock is not applicable in a checkout without the lock folder beside
it. The revisions' record runs were started again one at a time.
