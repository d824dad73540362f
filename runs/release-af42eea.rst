release-af42eea
---------------

Release 1.1: ``make -k -j3 signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of ``af42eea``, beside the lock folder, with ``build`` empty. Make
rebuilt the base and both revisions, the second synthesis of each revision,
the views of all three, the own checks and every equivalence proof, and ran
the three sign-off runs one at a time (1 hour 41 minutes on this machine).
Every own check passed::

  SCAN PASS: 16 chains, 23929 scan flops, every chain shifts its traced length
  SCAN PASS: 16 chains, 24001 scan flops, every chain shifts its traced length
  SCAN PASS: 16 chains, 24007 scan flops, every chain shifts its traced length
  FROZEN PASS: macros, supply wires and pins, outline and pin shapes unchanged
  OVERFLOW PASS: no congestion marker in build/aoa/reports/global_route_congestion.rpt
  SPEF SCALE PASS: each file's unit is sign-off's factor, and the timer reads it

All eight equivalence proofs ended ``Verdict: EQUIVALENT (exit 0)``:

==================  ===================================================
Revision            Proofs of its chain
==================  ===================================================
base                ``equiv/synth`` (RTL = synthesized netlist),
                    ``equiv/final`` (synthesized = routed)
first revision      ``equiv/like`` (changed RTL = second synthesis),
                    ``equiv/reference`` (second synthesis = reference
                    netlist), ``equiv/final`` (reference = routed)
second revision     the same three
==================  ===================================================

The sign-off runs' ``lock``, ``rebuilt``, ``equiv`` and ``rtl`` lines and
their verdicts::

  aoa:
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 3 s
  PASS  equiv        6 of 6 items passed, 246 s
  PASS  rtl          7 of 7 items passed, 1927 s
          note: not a full proof: 1460 of 77409 compare points rest on 20000 random cycles
  SIGNOFF PASS aoa: 31 passed; not applicable: frozen, levels, faults

  aoa-eco1:
  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 3 s
  PASS  equiv        6 of 6 items passed, 377 s
  PASS  rtl          7 of 7 items passed, 1674 s
          note: not a full proof: 1440 of 77625 compare points rest on 20000 random cycles
  SIGNOFF PASS aoa-eco1: 32 passed; not applicable: levels, faults

::

  aoa-eco2:
  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      7 of 7 items passed, 3 s
  PASS  equiv        6 of 6 items passed, 324 s
  PASS  rtl          7 of 7 items passed, 1732 s
          note: not a full proof: 1428 of 77643 compare points rest on 20000 random cycles
  SIGNOFF PASS aoa-eco2: 32 passed; not applicable: levels, faults

The views' manifests and IR reports that these runs wrote are committed in
``views/``. ``rebuilt`` is new in this release: each run held the committed abstract,
the three timing models, both SDC files and the pin order of its revision
to the ones just built (7 items). The ``rtl`` check's random cycles cover
the points that its own proof leaves, the pair accumulators in all three
and the screening products in the revisions; the own chains prove every
point. At a release of over 10,000 cells the kit's extra DRC rules are left
out, as in every run of this block, and density was not checked. No fault
of the project's own is listed, so ``faults`` does not apply. The figures
are those of the record runs within the record check's 2%.

==========================  ============  ============  ============
Figure                      Base          First rev.    Second rev.
==========================  ============  ============  ============
setup, func, slow (ns)      +0.177        +0.177        +0.172
hold, func, fast (ns)       +0.021        +0.021        +0.021
setup, shift, slow (ns)     +0.651        +0.651        +0.651
hold, shift, fast (ns)      +0.021        +0.021        +0.021
power, workload (mW)        117.3         117.1         117.2
==========================  ============  ============  ============
