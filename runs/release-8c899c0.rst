release-8c899c0
---------------

Release 1.0: ``make -k -j3 signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of ``8c899c0``, beside the lock folder, with ``build`` empty. Make
rebuilt the base and both revisions, their views, own checks and
equivalence proofs, and ran the three sign-off runs one at a time. Every
own check and proof passed::

  SCAN PASS: 16 chains, 23929 scan flops, every chain shifts its traced length
  SCAN PASS: 16 chains, 24001 scan flops, every chain shifts its traced length
  SCAN PASS: 16 chains, 24007 scan flops, every chain shifts its traced length
  FROZEN PASS: macros, supply wires and pins, outline and pin shapes unchanged
  OVERFLOW PASS: no congestion marker in build/aoa/reports/global_route_congestion.rpt

The sign-off runs' last lines::

  PASS  lock         2 of 2 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS aoa: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  lock         1 of 1 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS aoa-eco1: 31 passed; not applicable: rebuilt, levels, faults

  PASS  lock         1 of 1 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 21 (all): ahb_fabric_side.sv:162: u_ahb_bridge.u_fabric_side.state[1] stuck at 1 in 'state == DATA'
  PASS  record       18 of 18 items passed
  SIGNOFF PASS aoa-eco2: 31 passed; not applicable: rebuilt, levels, faults

The second revision's mutants check caught 29 of 30 and 18 of 20 here, the
two more than its record run with the changed tables run (runs/eco2.rst).

At a release of over 10,000 cells the kit's extra DRC rules are left out,
as in every run of this block. No fault of
the project's own is listed, so ``faults`` does not apply. The figures are
those of the record runs within the record check's 2%.
