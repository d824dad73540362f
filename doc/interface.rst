Angle-of-arrival validator: interface
=====================================

This document gives what an integrator and a testbench see at the ports and
registers of ``aoa``. How the block computes its results is in the
specification (Angle-of-arrival validator: specification), whose rules the
reference model implements bit for bit.

Ports
-----

All ports are synchronous to ``core_clk`` except the AHB-Lite group, ``irq``
and ``fabric_rst_n``, which belong to ``fabric_clk``. Budgets count from the
mean clock arrival at the block's registers, with each input driven by an
sg13g2_buf_4 and each output loaded with 20 fF. In functional mode
``core_clk`` runs at 160 MHz and ``fabric_clk`` at 80 MHz, with any phase
between them.

=====================  =====  =====  =========  ======================================================
Port                   Dir    Width  Side       Function
=====================  =====  =====  =========  ======================================================
``core_clk``           in     1      south      core clock, 160 MHz
``core_rst_n``         in     1      south      core reset, low active, asynchronous
``fabric_clk``         in     1      east       AHB-Lite clock, 80 MHz
``fabric_rst_n``       in     1      east       AHB-Lite bus reset, released synchronously to fabric_clk
``smp_valid``          in     1      west       sample strobe
``smp_data``           in     96     west       element e: I in bits 16e+7:16e, Q in 16e+15:16e+8
``dsc_valid``          in     1      north      descriptor valid
``dsc_ready``          out    1      north      descriptor ready
``dsc_tag``            in     8      north      reply tag
``dsc_age``            in     16     north      reply start as an age in samples
``dsc_long``           in     1      north      long (112-bit) reply
``dsc_pos_expected``   in     1      north      a claimed position will follow
``dsc_bits``           in     112    north      decoded bits, first transmitted bit in bit 111
``dsc_reserved``       in     16     north      pulse window from the first revision, not read before
``pos_valid``          in     1      north      claimed position valid
``pos_ready``          out    1      north      claimed position ready
``pos_tag``            in     8      north      reply tag
``pos_x/y/z``          in     24     north      claimed ECEF position, signed metres
``xbus_in``            in     264    north      crossing bus from the demodulator bank
``xbus_out``           out    264    south      crossing bus to the formatter
``rpt_valid``          out    1      south      report valid
``rpt_ready``          in     1      south      report ready
``rpt_data``           out    64     south      report
``ahb_*``              \      \      east       AHB-Lite slave (hsel, haddr[11:0], htrans, hwrite,
                                                hsize, hwdata, hready, hreadyout, hrdata, hresp)
``irq``                out    1      east       interrupt, high active level
``test_mode``          in     1      west       test mode, low in functional operation
``scan_en``            in     1      west       scan shift enable
``scan_in``            in     16     west       scan chain inputs
``scan_out``           out    16     west       scan chain outputs
=====================  =====  =====  =========  ======================================================

=========================  =======================  =================
Interface                  Input budget (func)      Output budget
=========================  =======================  =================
samples                    2.5 ns
descriptors, positions     2.8 ns                   2.8 ns
crossing bus               3.4 ns                   3.4 ns
reports                    3.1 ns                   3.1 ns
AHB-Lite and irq           5.6 ns                   5.6 ns
scan (shift, 20 MHz)       10 ns                    10 ns
=========================  =======================  =================

Samples
-------

``smp_valid`` is high for one ``core_clk`` cycle per sample, with all six
elements' samples on ``smp_data``. The array delivers 16 MSps, one strobe
every 10 cycles. Strobes must be at least 4 cycles apart. Strobes are
ignored until the core has left reset: the first strobe sampled at the
fourth ``core_clk`` rising edge after ``core_rst_n`` rises, or later, is
sample 0.

Descriptors
-----------

A descriptor is transferred in a cycle with ``dsc_valid`` and ``dsc_ready``
both high. ``dsc_valid`` and the fields must stay stable until then.
``dsc_ready`` is low while the core is in reset and while the four-entry
queue is full.

``dsc_age`` is the number of samples strobed after the reply's first sample,
counted up to the last strobe before the cycle in which ``dsc_valid`` first
rises for this descriptor. An age of 0 says that the reply's first sample was
the last one strobed before that cycle. The block adds every strobe that
arrives while the descriptor waits, at the port and in its queue, so the
demodulator needs no shared time base. A reply is correlated when, at its
take, its age is at least L + 16 and at most 2944 samples (L is 1920 for a
long reply and 1024 for a short one) and its first sample was strobed after
the last core reset, so a descriptor is presented with an age of at least
1936 (long) or 1040 (short). Otherwise its report has the verdict overrun.
Ages of 4095 or more always give overrun.

``dsc_bits`` holds the decoded bits with the first transmitted bit in bit
111. A short reply uses bits 111:56. The base design does not read
``dsc_reserved``. From the first revision on it carries the pulse window
described next.

First revision: pulse window
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Where a second reply overlaps, the demodulator marks a range of the reply's
pulses in ``dsc_reserved``, and screening leaves those pulses out on all 15
baselines. The field is taken with the rest of the descriptor in the same
handshake, and every queue entry keeps its own window.

=======  =======  ===============================================
Bits     Name     Meaning
=======  =======  ===============================================
6:0      FIRST    first blocked pulse
13:7     LAST     last blocked pulse
14                not used, ignored
15       VALID    the window applies
=======  =======  ===============================================

Pulses are numbered from 0 within the reply: the four preamble pulses are
0 to 3 and data bit i (``dsc_bits[111-i]``) is pulse 4 + i, so a long reply
has pulses 0 to 115 and a short one 0 to 59. With VALID high, every pulse p
with FIRST <= p <= LAST is blocked, both bounds included. A window with
FIRST above LAST blocks nothing. A LAST beyond the reply's last pulse blocks
through the last pulse, and a FIRST beyond it blocks nothing. With VALID low
nothing is blocked, whatever the other bits hold.

A blocked pulse is still read from the rings but is not tested, does not
seed a running sum and adds nothing to the sums, the counts or the preamble
half sums. The reply's first pulse starts every baseline afresh even when
it is blocked, so a window over the preamble moves the seed to the first
pulse after it. For example ``0x8280`` (FIRST 0, LAST 5) on a clean long
reply leaves 110 pulses on each baseline, and its arrival time is not
refined because no preamble pulse is left. A window over every pulse, such
as ``0xBF80`` (FIRST 0, LAST 127), leaves every baseline with no pulse: the
reply is reported as unsolved and degraded, with u = v = 0 and the arrival
time 16 times the reply's start sample, and never with anything from the
reply before it. ``0xFFFF`` blocks nothing, because FIRST lies beyond the
last pulse of either length.

Throughput and latency are those of the base design, since every pulse is
read as before.

Claimed positions
-----------------

A position is transferred with ``pos_valid`` and ``pos_ready`` high.
``pos_ready`` is low while the core is in reset, while the block computes the
direction of the previous position, and while the report queue is full.
Positions and directions are paired by tag, each with the oldest waiting
entry of the other kind that carries the same tag. Neither side is ever
refused for lack of room: a position that finds the eight-entry position
table full replaces the oldest position (counted as dropped), and a direction
that finds the four-entry direction table full evicts the oldest direction,
which is reported with the verdict position timeout. A position or direction
that waits longer than the TIMEOUT register allows leaves in the same way.
The order in which a position and a direction of the same tag arrive is free.

Reports
-------

A report is transferred with ``rpt_valid`` and ``rpt_ready`` high;
``rpt_data`` is stable while ``rpt_valid`` waits. Every accepted descriptor
gives exactly one report, whatever the back-pressure. With ``rpt_ready``
held high, the report leaves within 40 ``core_clk`` cycles of the later of
the direction and the claimed position. While ``rpt_ready`` is low and the
report queue is full, the block stops taking positions and directions and
its table timers stop, so back-pressure reaches ``pos_ready`` and then
``dsc_ready``, and no report is lost.

=======  ==========================================================
Bits     Field
=======  ==========================================================
63:56    tag
55:53    verdict: 0 consistent, 1 inconsistent, 2 no position,
         3 position timeout, 4 unsolved, 5 behind array, 6 overrun
52       degraded: some baseline had weight 0
51       calibration updated: the reply was validated inside the
         tight window and its residuals update the offsets
50:39    u, signed, 1/2048
38:27    v, signed, 1/2048
26:20    angular error, 1/2048, saturating at 127
19:0     arrival time, 1/16 sample, modulo 2^20
=======  ==========================================================

Crossing bus
------------

``xbus_out`` is ``xbus_in`` delayed by exactly two ``core_clk`` cycles. The
two register stages have no reset and are in the scan chains.

Registers
---------

.. include:: plan/registers.rst
   :start-after: .. register-map-start
   :end-before: .. register-map-end

Second revision: element disable
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Fault management can take elements out of the solution through
ELEMENT_DISABLE. Setting bit e disables element e, and with it the five
baselines that element e belongs to. The register takes effect without
COMMIT and is cleared by a core reset.

For every reply solved while any element is disabled:

* the disabled baselines take no part in the direction, so u and v come from
  the enabled elements alone,
* the report's degraded bit is set,
* a tight validation updates only the offsets of the enabled baselines, and
  the others read back unchanged through CAL_OFFSET,
* the arrival time is formed as before, from all 15 baselines.

Where the enabled baselines do not give a solvable system, the reply is
reported as unsolved (and degraded), as for any reply with too few weighted
baselines. With five or six elements disabled no baseline is left. With
REF_MASK at 0x0003 (baselines (0,1) and (0,2) only), disabling element 0, 1
or 2 leaves at most one reference baseline, so every reply is unsolved. An
overrun reply keeps degraded low.

Each reply uses one value of ELEMENT_DISABLE for its direction, its degraded
bit and its calibration update: the value that the register holds when the
solver takes the reply's sums. A write that has ended with OKAY before the
reply's descriptor is accepted therefore applies to that reply, and a write
whose address phase comes after the reply's report has been transferred
applies only to later replies. For a write in between, the order is free:
the report shows either the old value or the new one, and never a mix of
their bits. A later tight validation of a reply uses the value of its own
solve, even if the register has changed since.

While the core is in reset, transfers to ELEMENT_DISABLE end with ERROR, as
for every other register, and afterwards it reads 0. A fabric reset leaves
it as it is.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` can be asserted at any time, alone or
together, and each must be held low for at least 16 ``fabric_clk`` cycles
(200 ns). ``fabric_rst_n`` must be released synchronously to ``fabric_clk``,
as an AHB-Lite bus reset is.

A core reset alone clears the rings' pointers, the descriptor queue, the
running sums, the solver with its calibration offsets, the validator's
tables, the report queue and every register. Descriptors, positions and
reports in flight are lost. While the core is in reset ``dsc_ready``,
``pos_ready`` and ``rpt_valid`` are low, and every AHB transfer ends with
ERROR; a transfer that was waiting when the core reset began also ends with
ERROR. The core leaves reset at the third ``core_clk`` rising edge after
``core_rst_n`` rises (two synchronizer stages and one stage that carries the
release to each unit); the ready and valid outputs are low until then.
Strobes are ignored until the core has left reset, and the first strobe
sampled at the fourth ``core_clk`` rising edge after ``core_rst_n`` rises,
or later, is sample 0 again.

A fabric reset alone clears only the AHB front end. The core keeps
processing and no report is lost. A write that had already crossed to the
core completes there, and the master sees no response for it.
``ahb_hreadyout`` is high during a fabric reset, as AHB-Lite requires. The first
transfer after the release is served normally, also in the first cycle.

Scan
----

In shift mode (``test_mode`` and ``scan_en`` high, both clocks at 20 MHz)
the 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds the
``fabric_clk`` flops and chains 1 to 15 the ``core_clk`` flops. The chain
order is the layout's and is given with each netlist.
