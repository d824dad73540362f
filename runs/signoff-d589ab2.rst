signoff-d589ab2
---------------

The whole sign-off run on a clean checkout of commit d589ab2 (``make gds``,
then ``signoff run signoff/aoa.toml --record``), 29 minutes for the checks.
Every check passed except the capacitance at the slow corner::

  PASS  lock, design, bench, size, coverage, placement, structure, antenna,
        crossings, equiv, mutants, grid, gatesim, macros, parasitics, slack,
        corners, power, exceptions, constrained, clocks, sdc, routing, rtl,
        ir, goals
  FAIL  electrical   17 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
               clkbuf_0__001501_/X 310.2 fF (at most 300)
  PASS  lvs          10 of 10 items passed, 1590 s
  PASS  drc          3 of 3 items passed, 1743 s
          note: the kit's extra rules were not run: decks.extra_rules is
                false in a design of over 10,000 cells
          note: density was not checked

Setup slack +0.151 ns, hold +0.058 ns, power 117 mW. The mutants check
passed but noted a new survivor, the reset synchronizer's first stage never
reset, which the bench then caught once its reset check covered the third
edge. The capacitance miss led to a DOUT clock gate for each macro (run
route-repair).

The kit's extra DRC rules were run on the layout of commit 4fbee31, in a
run of ``drc`` and ``lvs`` alone: LVS passed, five of the six extra decks
and the main decks' reports held no marker, and the sixth extra deck had not
finished after 2.5 hours when the run was stopped, so that run gave no DRC
verdict.
