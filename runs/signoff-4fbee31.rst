signoff-4fbee31
---------------

The whole sign-off run on a clean checkout of commit 4fbee31 (``make gds``,
then ``signoff run signoff/aoa.toml``), as far as it had come when these
lines were taken. DRC and LVS were still running and are not reported here.

::

  PASS  design       14 of 14 items passed
  PASS  bench        13 of 13 items passed
  PASS  size         2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  PASS  placement    3 of 3 items passed
  FAIL  structure    6 of 7 items passed
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
  PASS  grid         7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  macros       7 of 7 items passed
  FAIL  crossings    10 of 11 items passed
          fail synchroniser/fabric_rst_n: fabric_rst_n: matches no crossing that an earlier entry has not taken
  PASS  equiv        6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      18 of 18 items passed
          fail capacitance/func/slow_1p08V_125C: 13 pins over; worst wire85119/X 342.3 fF (at most 300) [open]
  PASS  parasitics   3 of 3 items passed
  PASS  slack        42 of 42 items passed
  PASS  corners      12 of 12 items passed
  PASS  power        4 of 4 items passed

The IR drop log of the same run reads a worst drop of 1.36 mV on VDD
(0.11%) with the feeds at the chip's TopMetal2 crossings. The structure and
crossings failures are configuration faults: the low bit of ``ahb_htrans``
is unread by design, and the fabric reset no longer has a synchronizer in
the core. Both entries were corrected after this run and are not yet
confirmed by another whole run. The capacitance miss stands in
``signoff/pending``.
