Angle-of-arrival validator: verification
========================================

The block is verified by one self-checking testbench, ``aoa_tb``, written
from the specification and the interface document and not from the RTL. It
drives every port of ``aoa`` as the neighbouring blocks would, and it checks
every report, every register read and the crossing bus against results that
the bit-true model computes beforehand. Nothing inside the design is probed.

A run is chosen with ``+test=NAME``. The bench reads ``tests/cases/NAME.hex``,
which ``model/gen_cases.py`` writes: the run's parameters, the replies and
fruit of its sample stream, the descriptors, positions, AHB operations and
``rpt_ready`` changes with the conditions under which each may start, and the
expected reports. The generator runs the whole-block model
(``model/aoa/top.py``, which joins the unit models) on the same stream, so the
case file carries the expectation with the stimulus. A run ends with
``BENCH PASS``, or with ``BENCH FAIL`` followed by the simulator's ``$fatal``
message and a nonzero exit status.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``aoa_tb.sv``
     - clocks, the design as ``dut``, the crossing-bus and reset-port checks, watchdog, figures, verdict
   * - ``reset_driver.sv``
     - power-on reset and every requested reset, each held for exactly the minimum length
   * - ``sample_source.sv``
     - sample stream from the case's recipe
   * - ``descriptor_driver.sv``
     - descriptors in case order, random valid gaps
   * - ``position_driver.sv``
     - claimed positions in case order, random valid gaps
   * - ``report_monitor.sv``
     - ``rpt_ready`` back-pressure, report protocol, latency measurement
   * - ``ahb_master.sv``
     - AHB-Lite master with a second slave on the bus
   * - ``tb_case_pkg.sv``
     - case records, shared state, error reporting
   * - ``tb_stimulus_pkg.sv``
     - the sample recipe
   * - ``tb_scoreboard_pkg.sv``
     - expected reports and their comparison

``core_clk`` runs at the ``+period_ns`` plusarg (6.25 ns by default) and
``fabric_clk`` at 12.5 ns, started with a phase of its own that each case
sets. The bench drives inputs with non-blocking assignments on the clock edge
and samples outputs at the same edge, so it reads the values from before the
edge. All random choices (valid gaps, back-pressure, sample spacing) come
from the bench's own xorshift generators, seeded from the case, so a run is
repeatable in any simulator.

Reports are matched by tag. A report is compared with the oldest expected
report of its tag that has not been seen, field by field, and a mismatch is
printed with the run, the expected report's index, the tag, the field and both
values. A report with no expectation is an error, and so is an expected
report that never comes. Expectations may be optional with a mask of the tag
alone. This is used only for replies that a core reset cuts off, because
whether such a report left before the reset depends on timing.

Power-on
^^^^^^^^

Both resets are low from time zero for 16 ``fabric_clk`` cycles, are
released for four cycles and then fall again for the minimum length of 16
cycles. The second fall gives every asynchronous reset a falling edge in a
two-state simulator. A reset that is low from the start has no edge there, and
clock-gated registers would keep their start value. The first period keeps a
four-state simulator from clocking the design on unknown state, which RTL
assertions would flag. Nothing is driven or judged until the second release.

Sample stimulus
---------------

Whole sample streams are not stored. A case lists signal components, and the
bench and the generator compute each sample from them by the same integer
recipe. The generator checks its copy against the bench with a checksum of the
stream at four points of each run.

A component is a reply or a fruit interval. It has a start ``t`` in 1/16
sample, a complex amplitude (I, Q) for each element (8-bit signed) and a
carrier step ``f`` in 1/64 turn per sample. The generator derives the
amplitudes from a plane wave from (u, v) on the element positions, a common
phase, the component's level and, in the calibration run, a phase error per
element.

For stream sample ``s``, a component's weight ``w`` (0 to 16) is the overlap of
``[16 s, 16 s + 16)`` with the component's pulses. A reply's pulses are slots
of 128 units from ``t``: slots 0, 2, 7 and 9 for the preamble, and slot
``16 + 2 i`` for a data bit i of 1 or ``17 + 2 i`` for a 0, with bit i in
``dsc_bits[111 - i]``. A fruit component covers one interval ``[t, end)``. A
start that is not a whole sample therefore gives partial edge samples, which
is what the arrival-time refinement measures.

With ``k = f (s - floor(t / 16)) mod 64`` and the table entry
``(C_k, S_k) = (round(127 cos(2 pi k / 64)), round(127 sin(2 pi k / 64)))``,
carried in the case file, each element sums

.. code-block:: text

   acc_I = sum over components of w (I C_k - Q S_k)
   acc_Q = sum over components of w (I S_k + Q C_k)
   value = saturate to [-128, 127] of (floor(acc / 2048) + noise)

The noise comes from a 32-bit xorshift generator (shifts 13, 17 and 5),
stepped twice per sample from the case's seed. Value k of a sample (element
k/2, I for even k) takes nibble k of the two words, keeps its low
``noise_bits`` bits and sign-extends them. The checksum is 32 bits,
``c = 33 c + word`` over the three 32-bit words of ``smp_data``, low word first.

The carrier step matters because replies overlap. A transponder may be
1 MHz off 1090 MHz, so the generator picks ``f`` from -4 to 4 (0.25 MHz
steps at 16 MSps). A pair product of one reply keeps a steady phase, while
cross terms between two replies turn and partly cancel over a pulse.

The stream index ``s`` counts every strobe of the run and does not restart at
a core reset. The bench pauses the stream during a core reset and for eight
cycles after it, and notes the index of the first sample after the release,
which is the core's sample 0. Expected arrival times are written for a core
that counts from the start of the run, and the bench subtracts 16 times that
index before it compares them.

Descriptor ages
^^^^^^^^^^^^^^^

The bench computes ``dsc_age`` in the cycle in which it raises ``dsc_valid``,
as the index of the last sample strobed before that cycle less the reply's
first sample. It raises ``dsc_valid`` only in a cycle with no strobe within
two cycles either side, so the age does not depend on whether the core counts
the strobe at the pin or after its input register. A case may also give an
age directly, for the ages at and beyond 4095. A descriptor that is waiting
at the port when a core reset starts is withdrawn and presented again, with a
new age, after it.

Two options of a descriptor record place its rise next to a strobe instead.
With the first, ``dsc_valid`` rises in the cycle right after a strobe, so the
sample of that strobe is the last one that the age counts. With the second,
``dsc_valid`` rises in a strobe's cycle and stays high after the acceptance,
and the next descriptor follows in the next cycle with an age that counts that
strobe. The bench fails the run if the acceptance did not fall in the
strobe's cycle, because the case would then not test what it was written for.

Case files
----------

Each line of a case file is a 384-bit record in hexadecimal, which
``$readmemh`` reads. The header of every record is:

===========  ==============================================================
Bits         Field
===========  ==============================================================
383:376      kind
375:368      flag to wait for (0 for none)
367:360      flag to set when the record is done (0 for none)
359:328      stream index to wait for
327:312      number of reports received to wait for
311:296      descriptor to wait for, as its index plus one (0 for none)
295:280      delay in core cycles, after the descriptor's acceptance or the
             other conditions
279:272      options of the kind
271:0        payload
===========  ==============================================================

The kinds are parameter (1), reply (2), fruit (3), descriptor (4), position
(5), expected report (6), AHB operation (7), ``rpt_ready`` setting (8),
checksum (9), sample spacing (10) and carrier table (11). Flags, descriptor
acceptances and report counts are how the agents keep the order that the
expected results rely on. The AHB operations are write, read (with a mask and
an optional second accepted value), idle, wait for ``irq``, wait until every
mandatory report is in, a reset of either or both domains, and a transfer to
the other slave. A write or read may also start a reset a given number of
core cycles after its address phase.

An expected report may carry a second report in payload bits 191:128, with
option bit 2 set, and the bench then takes either of the two whole reports
as correct. This is used only where the specification leaves an order free,
for a register write that meets a reply's take. Parameter 10 asks that a run
shows both outcomes at least once, so that a sweep of such writes is seen to
cross the take.

The generator's header line says that the file is generated. Running
``python3 model/gen_cases.py`` from the project's root writes every case, and
``python3 model/gen_cases.py NAME`` one of them. A second run gives identical
files. ``python3 model/gen_cases.py --base-model DIR NAME ...`` builds the
named runs with the base model instead and writes them into DIR, which is
never committed (section Runs of the late changes).

Timing of the expectations
--------------------------

The model is placed on a core-cycle time line. It takes a descriptor when the
generator's copy of the four-entry queue says it is taken, gives the
direction 480 cycles later for a long reply (256 for a short one) and 265
cycles more for the solve, and offers positions at the cycles that their
conditions give. The validator model then runs cycle by cycle with its table
timers. Where an outcome depends on order, the case is laid out so that it
does not:

* A calibration update must not land within 100 cycles of any solve's start.
  When one would, the generator moves that reply's claimed position by 0.02
  in u, so that it is no longer validated inside the tight window, and builds
  the case again.
* In the tables and back-pressure runs no position may reach the validator
  within 120 cycles of a direction, and counters are read only when no
  timeout falls within 1,500 cycles of the read.
* A descriptor must be taken at least 40 samples inside the ring's age limits,
  unless the case means it to be overrun.
* An ELEMENT_DISABLE write in mid-traffic must land at least 100 cycles from
  every solver take. A write that is meant to meet a take gets both outcomes
  instead.

The generator stops with an error when one of these fails, and a case is
never written with an ambiguous outcome, other than the two outcomes of a
write that meets a take.

Runs
----

R1 to R11 are the findings of the design review.

.. list-table::
   :header-rows: 1
   :widths: 12 44 18 26

   * - Run
     - What it covers
     - Rule or finding
     - Pass criteria
   * - workload
     - 40 long replies at random at 150,000 per second (16 MSps), overlapping 18 deep, with fruit pulses, then 16 long replies back to back and five with positions after their directions, all with ``rpt_ready`` high. This run gives the activity for power.
     - R2; interface, section Reports
     - every report exact, no overrun, at least 150,000 replies per second back to back, latency of every measured pairing at most 40 cycles
   * - phases
     - 24 replies, long and short, covering every start phase (start mod 12) and seven with a pulse across the ring's end, at 4-cycle sample spacing; then a weak reply whose baseline sums all lie below 2^14, and two replies near the horizon whose claimed positions have x, or y, as the one component that sets the geometry engine's common shift
     - R3; specification, sections Ring addressing, Phases and Geometry
     - every report exact; the generator first checks that the weak reply is solved with every sum below 2^14, and which component sets the shift
   * - garbled
     - fruit over pulse 0, over pulses 0 to 19, over pulse 1, over the last pulse, over single data pulses, and over the late half of preamble pulses 2 and 3
     - specification, section Screening
     - every report exact; the generator first checks the planned counts on all 15 baselines and the unchanged arrival time
   * - backtoback
     - 24 short and long replies queued back to back, checked reply by reply
     - R1
     - every report exact
   * - strobe_ages
     - one clean long reply from sample 33, strobes every 10 cycles, and eight descriptors of it without positions: one that rises in the cycle right after a strobe and is accepted at once by the empty queue, three in clean cycles that fill the queue, a fifth that rises right after a strobe and waits at the port until the queue has room, one accepted in a strobe's cycle followed in the next cycle by another with ``dsc_valid`` still high, and one taken too old (overrun)
     - interface, section Descriptors
     - every report exact, arrival times included, the overrun's being 16 times the reply's start sample
   * - tables
     - 20 replies, a descriptor every 1,000 cycles, with positions up to 12,250 cycles late; a missing position, a position without a reply, a duplicate, a position after its direction timed out, and four directions waiting while their positions come one after another; then, on empty tables, six waiting positions of which the first pairs, a new position that takes its place, and the sixth pairing before the new one's direction comes
     - R6; interface, section Claimed positions; specification, section Tables and pairing
     - every report exact, counters exact, latency of every measured pairing at most 40 cycles, no stall; the generator first checks the order of the arrivals in the last part
   * - tight_latency
     - WINDOW and TIGHT_WINDOW at 65535, TIMEOUT 0 and CAL_GAIN 15. Four directions of one short reply wait in the direction table and a position for a fifth in the position table. ``rpt_ready`` goes low, four overruns of age 1 fill the report queue, and the fifth descriptor and a sixth without position are accepted, so that direction 5 waits at the solver's output while the solver takes reply 6. ``rpt_ready`` then rises 38 cycles after that take and stays high, direction 5 pairs, and the four positions come back to back, so five tight validations update during the solve of reply 6
     - interface, section Reports; specification, sections Latency and Slots and calibration updates
     - every report and every offset read exact, and every pairing measured with ``rpt_ready`` held high at most 40 cycles; the generator first checks that reply 6 gives the same report with the five updates applied before its solve
   * - backpressure
     - random ``rpt_ready``, then ``rpt_ready`` held low until the report queue, both tables and the descriptor queue are full, one descriptor held at the port for about 6,200 samples, and ages of 1926, 1990, 2950, 1020 (short), 3000, 4095, 4096 and 65535. TIMEOUT is 8,000, so the four directions held through the stall pair after about 4,000 cycles in which the validator runs, but would expire had the timer run through the 28,000 cycles of the stall
     - R10; interface, sections Reports and Descriptors; specification, section Back-pressure
     - every report exact, one report per descriptor, report protocol; the generator first checks both waits against TIMEOUT
   * - calibration
     - two tight validations during one solve, six in a row, a position that arrives after the next solve; four directions waiting in slots 0 to 3 while ``N_MIN`` is raised to 61 and a reply with no weighted baseline is solved, then their four updates; offsets written over AHB, a gain change before and after COMMIT
     - R7; specification, section Solver
     - every report exact (bit 51 included), every offset read exact; the generator first checks that the report inside the solve would differ had the updates come first, and that the offsets after the four updates would differ had any of the four slots held the newest reply's weights
   * - ahb
     - reset value of every register, every writable field, writes that change nothing, ERROR for sizes 0, 1 and 3 and for low address bits 1 to 3, transfers back to back and behind an ERROR, transfers to another slave with wait states, COMMIT seen in the verdicts, all four interrupt sources, RW1C, the enable mask, counters, ERROR during a core reset
     - specification, section Registers; R8
     - every read value and response exact, ``irq`` at the expected level within its bound
   * - resets
     - a core reset, a fabric reset and both together in mid-traffic, each followed by a write and a read in the first cycle after the release; a reply captured before a core reset (overrun); 24 fabric and 24 core resets, each a core cycle further into an AHB write than the one before
     - R8, R9; interface, section Resets
     - every mandatory report exact, reports cut off by a core reset absent or exact, every read holds the old or the new value (fabric) or the reset value (core), no hang

A descriptor queue that counts the strobe of a descriptor's first valid
cycle at the port places the four descriptors of strobe_ages that rise right
after a strobe, or right after an acceptance in a strobe's cycle, one sample
early (``report mismatch: case strobe_ages entry 0 tag 1 field arrival
expected 528 got 514``). A solver whose update queue can fill stalls the
validator in tight_latency until the solve of reply 6 ends (``report for tag
4 left 121 cycles after its position with rpt_ready high, limit 40``).

Every run also checks, in every cycle, that ``xbus_out`` is ``xbus_in`` of two
cycles before on random data, that ``dsc_ready``, ``pos_ready`` and
``rpt_valid`` are low while ``core_rst_n`` is low and as sampled at the first
three ``core_clk`` edges after it rises (two synchronizer stages and one stage
that carries the release to each unit), that they are known after the reset,
that ``rpt_data`` holds while a report waits, that an ERROR response has its
two cycles, and that ``ahb_hreadyout`` is high when the slave has no
transfer. Resets are always held for exactly the minimum length, 16
``fabric_clk`` cycles.

The watchdog fails a run that goes 50,000 cycles without a transfer on any
port, a reset or a finished AHB operation, or that passes its case's cycle
limit.

The runs of the two late changes are described in the next section. The base
design's run list has none of them.

Runs of the late changes
------------------------

The model carries both late changes behind a revision number: 0 is the base
design, 1 adds the pulse window and 2 adds the element disable to it. At
revision 0 it reads no window and has no ELEMENT_DISABLE, so the base runs and
their cases are exactly as before. The runs below are built at the revision
of their prefix. They need no other feature of the bench than the second
outcome of an expected report.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - Run
     - What it covers
     - Rule
     - Pass criteria
   * - eco1_window
     - 18 single replies. Their windows lie over the preamble (0 to 3, 2 to 10, 0 to 5, pulse 0 alone), over data pulses, over the last pulse of a short and a long reply and over the whole reply (0 to 59, 0 to 127). Others have LAST or FIRST beyond the reply, FIRST above LAST, bit 14 set, or VALID low with a window in the other bits and with all of them set. ``N_MIN`` stands at the count that the window leaves, or one above it, and one window over the whole long reply comes at ``N_MIN`` 0, after a reply with pulses. Then five garbled long replies with windows (fruit over pulse 0, pulses 0 to 19, the late half of pulse 2, pulse 1, and pulses 30 to 49), and six descriptors at once, so that a window sits in every entry of a full queue, on a reply that a second reply from close by overlaps weakly.
     - interface, section First revision: pulse window, and specification, section Screening. S1, S4, S6
     - every report exact. The generator first checks the planned counts on all 15 baselines, the unsolved and unrefined report of a fully blocked reply, and that every wrong reading of the window changes some report
   * - eco1_workload, eco1_tables
     - the workload and tables runs with a window in every descriptor, three quarters of them valid (up to 24 pulses, 8 in tables) and the rest with VALID low and random other bits, from a generator of their own, so that the rest of each run is the base run's
     - interface, section Reports
     - as for workload and tables: capacity, latency, no overrun, every report exact
   * - eco2_disable
     - One reply for each setting (none, each element alone, elements 0 and 5, 1 and 4, five and all six, none again) on a 2 by 3 array at 0.45 wavelength. Its elements have phase faults of their own, so that every setting gives a direction of its own, and the first reply has an echo on element 5 over the late halves of the preamble. Each write carries bits 31:6, is read back and is never followed by COMMIT. Then a write in mid-traffic, midway between two takes of six queued replies, 24 writes swept across a reply's take one core cycle apart, and an overrun while elements are disabled.
     - interface, section Second revision: element disable, and specification, section Solver
     - every report exact, or for the swept writes one of the two outcomes, with both seen in the run, and every read exact. The generator first checks that every wrong use of the register, and every mix of old and new bits in the sweep, changes some report
   * - eco2_calibration
     - tight validations with every element enabled, with element 3 disabled, with element 5 disabled and again with none, and a reply solved with element 3 disabled that waits for its position while the register moves on to element 5. Every offset is read after each step.
     - specification, section Solver, Second revision: element disable
     - every report and offset exact. The generator first checks that the disabled element's five offsets stay while others move, and that the held reply's update would differ with the register's new value
   * - eco2_ahb
     - the ahb run with ELEMENT_DISABLE as a register: written with all ones, bits 31:6 alone and patterns, read back, COMMIT without effect on it, kept through a fabric reset, ERROR during a core reset and 0 afterwards
     - interface, section Second revision: element disable
     - every read value and response exact
   * - eco2_workload
     - the eco1 form of workload with element 4 disabled from the start, whose baselines are outside the reference mask
     - interface, section Second revision: element disable
     - as for workload
   * - eco2_tables
     - the eco1 form of tables, whose first part runs with every element enabled. ELEMENT_DISABLE is then written to disable element 4 and read back, in the quiet stretch about 8,000 cycles before the second part. While the tables empty after the second part, three replies with no position expected each carry a weaker reflection of themselves from another direction, with the same pulses and carrier, which puts the coarse prediction of a long weighted baseline close to half a turn from its measured phase.
     - interface, section Second revision: element disable, and specification, sections Least-squares solve and Slots and calibration updates
     - as for tables. The generator first checks that the write lands at least 100 cycles from every take, and that each of the phase's bits 10 to 12 read as 0, or as 1, in the unwrapping changes some report

For every reply of eco1_window the generator also works out the report that a
wrong reading of the window would give: the window ignored, FIRST or LAST one
pulse off either way, FIRST above LAST taken as a range that wraps, a LAST
beyond the reply taken as no window, bit 14 read as a bit of LAST, VALID
ignored, a blocked first pulse that does not clear the baselines, and the
window of another queue entry. It stops unless each of them changes at least
one report of the run. eco2_disable does the same for the register ignored,
its bits read for other elements, the degraded bit left to the counts alone,
and an arrival time from the enabled baselines only. For the three reflected
replies of eco2_tables it tries each of the phase's bits 10 to 12 (1/64 to
1/16 turn) read as 0 and as 1 in the unwrapping. The reflections were picked
from random ones, each for readings that the ones before did not show, and the
generator stops unless each of the six readings changes a report.

The run list of each revision, as the sign-off configuration of that revision
gives it, is:

========  =====================================================================
Revision  Runs
========  =====================================================================
first     eco1_workload, phases, garbled, backpressure, eco1_tables,
          calibration, ahb, resets, backtoback, strobe_ages, tight_latency,
          eco1_window
second    eco2_workload, phases, garbled, backpressure, eco2_tables,
          calibration, eco2_ahb, resets, backtoback, eco1_window, eco2_disable,
          eco2_calibration
========  =====================================================================

The forms of workload and tables with windows, and in the second revision
with element 4 disabled as well, take the place of the base forms, because
they keep all that the base forms check and the bench takes at most twelve
runs. eco2_ahb takes the place of ahb, whose check that ELEMENT_DISABLE ignores
writes no longer holds in the second revision. The second revision's list is
at those twelve, so it leaves out strobe_ages and tight_latency. The second
change touches neither the descriptor queue nor the solver's update queue,
and the first revision runs both against its RTL.

A run with element 4 disabled throughout never shows what the solver does with
that element's five baselines, and the clean replies of the tables run were
not seen to bring the unwrapping near its rounding point. eco2_tables
therefore keeps the first revision's first part with every element enabled,
in which up to five replies are held at once, so that replies solved in the
fifth slot of the solver's store use all 15 baselines. Its reflected replies
then round some turn counts just below and others just above half a turn,
with element 4 disabled.

Against the base RTL every run of the late changes fails, as it should (for
example ``eco1_window``: ``report mismatch: case eco1_window entry 0 tag 1
field u expected 703 got 702``). The same runs built with ``--base-model``,
the same stimulus with the base design's expectations, pass on the base RTL,
which shows that their descriptors, positions, AHB operations and gates work
on the design as it is. Run that way in the simulator of the sign-off flow,
they take between 0.4 s (eco2_calibration) and 4.3 s (eco2_tables) each, and
the first revision's whole list takes 18 s of simulation and the second's
24 s. Against the changed RTL of each revision every run of its list passes
in sign-off's bench check (``make ci`` runs both lists).

Figures
-------

The workload run prints two figures. ``FIGURE replies_per_s`` is the
back-to-back capacity: over the 16 long replies that are queued back to back,
(16 - 1) divided by the time from the first of their reports to the last, at
the run's clock period. Their positions come before their directions, so each
report follows its direction by a fixed delay and the report spacing is the
correlator's service time. ``FIGURE report_latency_cycles`` is the worst
latency measured, in core cycles, from a claimed position's acceptance to the
transfer of its report. A position is measured only when the bench knows that
its direction already exists: it must be accepted after a bound that the bench
keeps from the descriptors' acceptances (500 cycles a long reply and 280 a
short one, taken one after another, plus 300 for the solve), with
``rpt_ready`` high since well before. The tables run measures the same
latency and fails above 40 cycles, but prints no figure.

The tight_latency run measures more widely. Every report whose position is
accepted with ``rpt_ready`` high from then until the report's transfer is
held to 40 cycles, from the later of the position's acceptance and the
bench's bound on its direction. The bound counts only while ``rpt_ready`` has
stayed high since the descriptor's acceptance, because a stall can hold the
direction back and the ports do not show when it is taken. The run prints
the number of pairings measured and the worst latency, and fails if it
measured none.

With the RTL of this revision at 6.25 ns the workload gives 331,950 replies
per second and a worst latency of 35 cycles.

Checks seen to fail
-------------------

Each kind of check was run once on a bad input and failed the run, or, for the
generator's checks, stopped the generator:

==========================================  ===========================================================
Bad input                                   Result
==========================================  ===========================================================
one bit of an expected u flipped            ``report mismatch: case workload entry 28 tag 29 field u
                                            expected 192 got 193``
one expected report removed                 ``unexpected report: tag 1 ...``
a descriptor waiting on a flag never set    ``watchdog: nothing moved for 50000 cycles``, then
                                            ``missing report`` for each report due
an expected register value changed          ``read 0x414f4102, expected 0x414f4103``
one expected checksum changed               ``sample stream checksum at 1000 is ..., the case expects ...``
``+latency_limit=30``                       ``report for tag 18 left 35 cycles after its position``
``+capacity_min=400000``                    ``capacity: 331950 long replies per second back to back``
``+xbus_stages=1``                          ``xbus_out is not xbus_in of two cycles before``
no case file                                ``the case holds no expected report``
``reset_sync`` mutant with one stage        ``pos_ready is not low at core_clk edge 3 after a core
                                            reset``
``reset_sync`` with ``stage1`` never reset  ``pos_ready is not low at core_clk edge 3 after a core
                                            reset``
TIMEOUT 30,000 in backpressure              ``backpressure: held directions wait [(4019, 28576), ...]
                                            cycles (running, in all) against a timeout of 30000``
the x reply of phases at u = 0.5            ``phases: x does not set the common shift alone: [8, 9, 7]``
the weak reply of phases at level 8         ``phases: the weak reply has a sum of 31982 or is unsolved``
late new position, last part of tables      ``tables: part three arrives in the order [('pos', 28), ...]``
``N_MIN`` left at 8 for the unweighted      ``calibration: tag 15 keeps a weighted baseline``
reply of calibration
the same, with that check taken out         ``calibration: slot 0 holds the newest reply's weights``
the first expected v of backtoback plus 1   ``report mismatch: case backtoback entry 0 tag 1 field v
                                            expected 855 got 854``, then ``BENCH FAIL`` and exit
                                            status 1 (a copy of the case, read with ``+cases=``)
the late changes' runs on the base RTL      ``eco2_disable``: ``AHB operation 28 (read 0x014): read
                                            0x00000000, expected 0x00000001``, and report mismatches
a report that matches neither outcome       ``report mismatch: case neither entry 29 matches neither
                                            outcome: got tag 30 ... u -497 ...``
both outcomes required, only one seen       ``the reports with two allowed outcomes took only one of
                                            them (0 first, 24 second)``
eco1_window without its VALID-low window    ``eco1_window: no report shows ['VALID ignored']``
eco2_disable without phase faults           ``eco2_disable: a mix 010000 of 011000 and 000100 is not
                                            seen``
eco2_calibration, register changed early    ``eco2_calibration: the held update gives the same offsets
                                            with the register's new value``
eco2_tables without its third reflection    ``eco2_tables: no report shows the phase bits [(10, 0)]
                                            read as constants in the unwrapping``
tight_latency with CAL_GAIN 0               ``tight_latency: reply 6 gives (276, -585) before the
                                            updates and (275, -585) after them``
strobe_ages, held descriptor, busy queue    ``case file: descriptor 5 was not accepted in a strobe's
                                            cycle``
==========================================  ===========================================================

The three plusargs exist only to show that these checks can fail. The unit
models carry their own self-tests, and the whole-block model's self-test in
``model/aoa/top.py`` includes a wrong direction that it must catch.

Running
-------

The runs are ``+test=workload``, ``phases``, ``garbled``, ``backpressure``,
``tables``, ``calibration``, ``ahb``, ``resets``, ``backtoback``,
``strobe_ages`` and ``tight_latency``, each run from the project's root. The
two revisions run the lists of the section Runs of the late changes instead.
``+verbose`` prints every transfer and reset. The simulator needs the SRAM
model of the PDK with ``FUNCTIONAL`` defined. All eleven runs take about 18 s
together in the simulator of the sign-off flow, strobe_ages 1.0 s and
tight_latency 0.4 s of that, and they pass in the team's four-state simulator
as well, where those two take about 1.5 s and 0.9 s. Both simulators were run
with a behavioral model of the clock-gate cell, because the PDK's model of it
is built on a primitive that the two-state simulator does not take.

Mutants left
------------

The sign-off mutants check draws its mutants from the RTL. Three of the
current draw survive the bench, because none of them changes what the ports
show within the specification and the runs' time:

* ``ahb_fabric_side``: the bundled write data is also loaded in the first
  cycle of an ERROR response (``state == DATA`` with state bit 1 stuck at 1).
  Every write passes through DATA, which loads the register again, before it
  raises its request, and the core side copies the bundle only while the
  request is up. The extra load is never taken.
* ``element_ring``: ``write_pending`` stuck at 1 in one ring. The ring then
  writes its last word again, with the same data, in every cycle without a
  read. The one write that differs follows a core reset in which the last word
  before the reset and the first word after it both go to macro 0, so the new
  word also lands in the old word's row. The ``ring_fill`` rule keeps every
  read away from that row until the writer has passed it again.
* ``regs``: the carry into the upper half of POS_TIMEOUT_COUNT stuck at 0.
  It shows only at the 65,536th position timeout. Each timeout needs a solved
  reply, which holds the correlator for about 265 core cycles even when short
  replies come back to back, so a run would need some 17 million cycles. That
  is about six minutes in the simulator of the sign-off flow, against 40 s for
  all runs together.

Equivalence and the project's own checks
----------------------------------------

Equivalence of the final netlist with the RTL is proved in two steps, each
by the equivalence checker with ``scan_en`` held at 0 and the scan outputs
taken off: the synthesized netlist against the RTL, and the routed netlist
(stitched chains, clock tree, repair buffers) against the synthesized
netlist. Together they prove the routed netlist equal to the RTL. A direct
check of the routed netlist against the RTL stayed undecided after an hour,
on 110 compare points in the screening engines' products, whose cones the
repair before the clock tree had rebuilt; the two steps take under a minute
each. A netlist that differs does not end in a quick counterexample: the
checker searches for another pairing of the registers and then ends
undecided (exit status 2), naming the output that differs. Only exit
status 0 passes, so such a run fails, after about six minutes.

Each late change is proved in a chain of three whole proofs from its
changed RTL to its routed netlist (``make equiv-eco1``, ``make
equiv-eco2``):

1. the changed RTL against a second synthesis of it, whose operators are
   built as the base's synthesis built them;
2. that synthesis against the reference netlist, which is the previous
   revision's netlist with the edits;
3. the reference netlist against the routed netlist.

The fresh synthesis of the changed RTL, from which the edits copy their
cones, builds the screening engines' products anew, and the checker left
its comparison with the reference netlist undecided on 86 product points.
The second synthesis gives the products the base's structure, so link 2 is
decided in one to two minutes (runs/equiv-chain.rst). On the layouts built
from the mended RTL the checker still leaves 18 product points of the first
revision's link 2 undecided. Where it found no difference and leaves only
such points open, ``scripts/cone_enum.py`` cuts their registers' input cones
at every register, clock gate and macro in both netlists, pairs the leaves
by name, and simulates each group of cones that share leaves on every value
of its leaves (at most 44), 256 values a vector; link 2 passes only if every
point is equal. Sign-off's ``equiv`` check compares the routed netlist with
the reference netlist again, and its ``rtl`` check, which rests some compare
points on random cycles, is not a link of the chain.

The checks that sign-off does not make are scripts in ``scripts/``, each
run by CI and each seen to fail on a bad input by ``scripts/selftest.sh``:

======================  ==============================================  =============================================
Check                   What it holds                                   Bad input in the self-test
======================  ==============================================  =============================================
``xcheck.sh``           no ready or valid output unknown after the      report queue whose valid bits keep their value
                        resets, four-state RTL simulation               through reset
``solver_time.sh``      the solver's time from ``rep_taken`` to         a solver that waits one more cycle between two
                        ``dir_valid`` with one to five owed updates     updates
                        equal to the specification's figures (bench
                        with a probe)
``scan_shift.sh``       a pattern shifted through all 16 chains of the  chain 5 cut in the middle
                        routed netlist
``clock_report.tcl``    starting utilization, outline, skew, insertion  the placed database, which has no clock tree
                        delay, macro clock lead, leaf fanouts, free
                        sink slots for the late changes
``check_floorplan``     outline, utilization, macro banks and           one macro turned from R0 to MX
                        orientations, keep-outs, pin sides, layers,
                        chains
``check_routed.sh``     no router DRC marker, antenna or wiring fault,  reports with wiring faults and negative slack
                        no negative slack unless listed
``check_overflow.sh``   no congestion marker after global routing       a report with one marker
equivalence (routed)    the routed netlist equal to the synthesized     the inputs of the buffers of ``rpt_data[0]``
                        one                                             and ``rpt_data[1]`` swapped
equivalence chain       a revision's second synthesis equal to its      the second revision's reference netlist with
(second revision)       reference netlist                               bit 12 of engine 1's ``c_x_re`` inverted, and
                                                                        with the AND of ``eco2_weight_3`` made an OR
``cone_enum.py``        the input cones of the registers that the       the first revision's reference netlist with the
                        checker leaves undecided equal on every value   gate that drives bit 20 of engine 0's
                        of their leaves                                 ``c_x_re`` given its dual's cell (o21ai to
                                                                        a21oi)
======================  ==============================================  =============================================

Limits
------

* The start state before the first reset is whatever the simulator gives.
  The resets and workload runs also pass from two random start states of the
  design in the four-state simulator, and the gate-level runs of sign-off
  start from random states and from all ones.
* In the workload about 60% of the random replies are too garbled to solve and
  are reported unsolved. At 150,000 long replies per second the stream
  overlaps 18 deep. This is the expected result, and the verdicts of clean
  replies are covered by the other runs.
* A garbled pulse 1 costs two pulses, not one: at score 1 it reseeds the
  running sum, and the next clean pulse reseeds it back. The garbled run
  expects n = 114 for it, as the specification's rules give.
* The fabric clock keeps a fixed phase against the core clock within a run.
  The reset sweeps step through core cycles, so every cycle of a bridge
  transfer is hit, but the synchronizers are not exercised at every phase.
* A run that fails prints ``BENCH FAIL`` and ends through ``$fatal``, so the
  simulator exits with status 1. A run that passes prints ``BENCH PASS`` and
  exits with status 0. Sign-off still judges the last line, and a script that
  runs the bench may use either.
* The runs of the two late changes fail against the base RTL, as they
  should, and pass with the base model's expectations. Against the changed
  RTL of each revision, all 10 runs of the first and all 12 of the second
  pass (sign-off's bench check on ``build/eco1`` and ``build/eco2``, and its
  gate simulation of the first revision's netlists). The first run of
  ``eco2_calibration`` on the changed RTL failed: its first reply after the
  write of ELEMENT_DISABLE was taken before the write reached the register
  file (the write came after 15 reads of the offsets), while the case
  expected the new value. The case now holds that reply's descriptor until
  the write is done, as the specification leaves the order free only for a
  write near the take.
* A write of ELEMENT_DISABLE is swept across a reply's take around the take
  that the base RTL shows (259 core cycles after an idle block accepts a short
  reply's descriptor, and 8 cycles from a write's gate to the register
  file). A revision that moved the take by more than about 10 cycles would
  show one outcome only, and the run would fail on that check.
