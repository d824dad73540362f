Registers
~~~~~~~~~

Software programs the block through an AHB-Lite slave on ``fabric_clk``. The
bridge (``ahb_bridge``) holds each transfer in wait states while it carries the
access to the register file (``regs``) in the core domain, and returns the read
data and the response when the core side has answered. The register file keeps
the configuration in two copies. A write lands in the shadow copy, and a write
of COMMIT copies every shadow into the active copy that the units use, all in
one cycle. This lets software change the geometry (positions, attitude and
windows) in several writes while the units keep working with a consistent set.

Register map
^^^^^^^^^^^^

.. register-map-start

Every register is 32 bits wide at a word offset in the 4 KiB window
(``ahb_haddr[11:0]``). Bits outside the listed fields read as 0 and are ignored
on write. Shadowed registers read back their shadow copy, which is the value
last written, whether or not it has been committed.

======================  =====================  ========  ==============  ====================================================
Offset                  Name                   Access    Reset           Fields
======================  =====================  ========  ==============  ====================================================
0x000                   ID                     RO        0x414F_4102     block identifier
0x008                   COMMIT                 WO        0               bit 0 set copies every shadow to its active copy
0x00C                   IRQ_STATUS             RW1C      0               bit 0 overrun reported, 1 position dropped,
                                                                         2 position timeout, 3 calibration updated
0x010                   IRQ_ENABLE             RW        0               bits 3:0, one per IRQ_STATUS bit
0x014                   ELEMENT_DISABLE        RW        0               bits 5:0, bit e disables element e (second
                                                                         revision, reserved before: reads 0, writes
                                                                         ignored)
0x018                   TAN_LIMIT              RW, S     148             bits 7:0, tangent of the allowed phase error
                                                                         in 1/256 (148 is 30 degrees)
0x01C                   N_MIN                  RW, S     8               bits 6:0, accepted pulses for baseline weight 1
0x020                   REF_MASK               RW, S     0x7FFF          bits 14:0, baselines of the coarse solve
0x024                   CAL_GAIN               RW, S     4               bits 3:0, right shift of the calibration update
0x028                   TIMEOUT                RW, S     16000           bits 23:0, table timeout in core cycles
0x02C                   WINDOW                 RW, S     4096            bits 15:0, squared angular error in 2^-22
0x030                   TIGHT_WINDOW           RW, S     256             bits 15:0, as WINDOW
0x040 + 4e, e = 0..5    ELEM_POS               RW, S     0               bits 15:0 x, 31:16 y of element e,
                                                                         signed, 1/1024 wavelength
0x060, 0x064, 0x068     SC_POS_X, _Y, _Z       RW, S     0               bits 23:0, signed metres (ECEF)
0x070 + 4k, k = 0..8    ATTITUDE               RW, S     identity        bits 15:0, signed Q1.14, M[r][c] at k = 3r + c,
                                                                         16384 at k = 0, 4, 8 and 0 elsewhere
0x0A0 + 4b, b = 0..14   CAL_OFFSET             RW        0               bits 15:0, offset of baseline b, one turn = 65536
0x0E0                   REPORT_COUNT           RO        0               reports made, counted as each enters the report
                                                                         queue
0x0E4                   OVERRUN_COUNT          RO        0               overrun verdicts
0x0E8                   POS_DROPPED_COUNT      RO        0               claimed positions dropped
0x0EC                   POS_TIMEOUT_COUNT      RO        0               position timeouts
0x0F0                   CAL_UPDATE_COUNT       RO        0               calibration updates
======================  =====================  ========  ==============  ====================================================

S marks a shadowed register. Every other word offset from 0x000 to 0xFFC reads
0 and ignores writes, and the transfer ends with OKAY, as does a write to a
read-only register. ELEMENT_DISABLE is reserved in the base design and the
first revision, and becomes a register in the second revision. It is not
shadowed, so a write takes effect without COMMIT, and COMMIT leaves it as it
is.

A core reset returns both copies of every shadowed register, IRQ_STATUS,
IRQ_ENABLE, ELEMENT_DISABLE and the counters to their reset values. A fabric
reset leaves the registers as they are.

The active copies drive the configuration outputs below. Element e of
``cfg_elem_pos`` is in bits 32e+31:32e, ``cfg_sc_pos`` holds x in bits 23:0, y
in 47:24 and z in 71:48, and ATTITUDE k is in bits 16k+15:16k of
``cfg_attitude``.

==================  ========================  =====
Register            Output                    Width
==================  ========================  =====
TAN_LIMIT           ``cfg_tan_limit``         8
N_MIN               ``cfg_n_min``             7
REF_MASK            ``cfg_ref_mask``          15
CAL_GAIN            ``cfg_cal_gain``          4
TIMEOUT             ``cfg_timeout``           24
WINDOW              ``cfg_window``            16
TIGHT_WINDOW        ``cfg_tight_window``      16
ELEM_POS 0-5        ``cfg_elem_pos``          192
SC_POS_X, _Y, _Z    ``cfg_sc_pos``            72
ATTITUDE 0-8        ``cfg_attitude``          144
ELEMENT_DISABLE     ``cfg_element_disable``   6
==================  ========================  =====

``cfg_element_disable`` is the register itself (second revision only), which
changes at the clock edge that ends the cycle of its write access.

CAL_OFFSET is not shadowed. A read returns the solver's current offset
(``cal_offset``), and a write goes to the solver at once. ``cal_wr_valid`` is
high for one cycle, the cycle after the access, with the baseline on
``cal_wr_index`` and bits 15:0 on ``cal_wr_data``.

Counters and interrupt
^^^^^^^^^^^^^^^^^^^^^^

Each ``ev_*`` input is a one-cycle pulse. A pulse adds one to its counter,
which wraps from 0xFFFF_FFFF to 0, and all but ``ev_report`` set their
IRQ_STATUS bit. Software clears a status bit by writing 1 to it. The register
file drives ``irq_core``, registered, high while any bit is set in both
IRQ_STATUS and IRQ_ENABLE.

Accesses reach the register file one at a time, so only events can meet an
access in the same cycle. The rules are:

* An event and a write of 1 to its IRQ_STATUS bit in the same cycle leave the
  bit set, so that no event is lost.
* A read in the cycle of an event returns the counter and IRQ_STATUS as they
  were before the event.
* Events from different sources in one cycle each set their own bit and count
  in their own counter. Events in consecutive cycles count one each.
* A COMMIT copies the shadows as they stand before it. All active copies, and
  so all ``cfg_*`` outputs, change at the same clock edge, the one that ends
  the cycle of the COMMIT access.
* ``irq_core`` follows IRQ_STATUS and IRQ_ENABLE one cycle later.

.. register-map-end

Register port
^^^^^^^^^^^^^

The bridge raises ``reg_req`` for one cycle per access, with ``reg_write``,
``reg_addr[11:2]`` and ``reg_wdata``. The register file answers in the next
cycle with ``reg_rsp``, ``reg_rdata`` (the read value, also driven on writes)
and ``reg_error``, which is always low because every word offset answers OKAY.
The bridge turns a high ``reg_error`` into an ERROR response.

AHB-Lite slave
^^^^^^^^^^^^^^

=================  ====  =====  ==============================================
Port               Dir   Width  Use
=================  ====  =====  ==============================================
``ahb_hsel``       in    1      slave select
``ahb_haddr``      in    12     byte address in the window
``ahb_htrans``     in    2      bit 1 set (NONSEQ or SEQ) makes a transfer
``ahb_hwrite``     in    1      write
``ahb_hsize``      in    3      must be 3'b010 (32 bits)
``ahb_hwdata``     in    32     write data, in the data phase
``ahb_hready``     in    1      bus ready, as returned to every slave
``ahb_hreadyout``  out   1      registered, high when idle and in reset
``ahb_hrdata``     out   32     registered, valid in the last cycle of an
                                OKAY read
``ahb_hresp``      out   1      registered, high in both cycles of ERROR
``irq``            out   1      registered interrupt level, active high
=================  ====  =====  ==============================================

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_htrans[1]``
and ``ahb_hready`` are high. Bit 0 of ``ahb_htrans`` is not used, since the
slave treats SEQ like NONSEQ and BUSY like IDLE. An IDLE or BUSY cycle with
the slave selected gets a zero-wait OKAY. A transfer of any size other than 32
bits, or with ``ahb_haddr[1:0]`` not zero, gets the two-cycle ERROR response
(``ahb_hreadyout`` low, then high, with ``ahb_hresp`` high in both) and never
reaches the core. The slave takes a new address phase in the last cycle of
either response, so transfers may be issued back to back.

Handshake
^^^^^^^^^

The fabric side registers the address and direction in the address phase and,
for a write, the write data in the first data-phase cycle. It then raises
``req``. The core side sees ``req`` through a two-stage synchronizer, takes the
address, direction and write data into its own registers, issues the access
and raises ``ack`` with the read data and error bit held in registers beside
it. The fabric side sees ``ack`` through a synchronizer, registers the read
data into ``ahb_hrdata``, ends the transfer and drops ``req``. The core side
drops ``ack`` when it sees ``req`` low, and the fabric side raises no new
request until it sees ``ack`` low.

=================================  ======  ==============================================
Signal                             From    Taken by the other side
=================================  ======  ==============================================
``req``                            fabric  through a ``sync_2ff``
address, direction, write data     fabric  when the synchronized ``req`` is seen
``ack``                            core    through a ``sync_2ff``
read data, error bit               core    when the synchronized ``ack`` is seen
core reset level                   core    through a ``sync_2ff`` with reset value
                                           "in reset"
``irq_core``                       core    through a ``sync_2ff``
=================================  ======  ==============================================

The core reset level is ``core_rst_n`` after the core's reset synchronizer.

The bundled registers have no reset and change only while the other side is
not sampling them. The fabric bundle changes only while ``req`` is low, and the
core bundle only before ``ack`` rises. A reset on one side can therefore never change data
that the other side is taking in.

Wait states at 160 MHz and 80 MHz, measured in the testbench from the address
phase to the cycle in which ``ahb_hreadyout`` is high, are:

=============================================  ===========
Transfer                                       Wait states
=============================================  ===========
read, bus idle before                          5
write, bus idle before                         6
either, right after another transfer           up to 8
bad size or alignment, or core seen in reset   1 (ERROR)
IDLE or BUSY                                   0
=============================================  ===========

The read figure is the sum of four core cycles (two in the synchronizer, one
to issue the access, one for the response) and three fabric cycles (two in the
synchronizer and one to register the response), with the request launched at
the end of the address phase. A write launches one cycle later, after taking
the write data. A transfer that follows another one waits up to two more cycles
until the previous ``ack`` has been seen low. A synchronizer whose first stage
resolves late adds one cycle on either side, and a slower ``core_clk`` adds
its cycles, so software must not count on these figures.

Resets
^^^^^^

``fabric_rst_n`` is the AHB-Lite bus reset. The system releases it
synchronously to ``fabric_clk``, and it resets the fabric-side registers
directly, so the slave takes a transfer in the first cycle after it rises. The
acknowledge synchronizer leaves reset showing ``ack`` high, and the state
machine checks ``ack`` before the core's reset level. A transfer in the first
two cycles after a fabric reset therefore waits, with two more wait states,
until both synchronized levels are known, instead of getting ERROR.

The core side needs no copy of the fabric reset, because a fabric reset clears
``req`` and the core side drops ``ack`` when it sees ``req`` low.

==============  ======================================  ==========================================
Reset           What the AHB master sees                A write in flight
==============  ======================================  ==========================================
fabric alone    The bus is in reset as well. The slave  It is applied exactly as issued if the
                holds ``ahb_hreadyout`` high and        core side took it before ``req`` fell,
                ``ahb_hresp`` low, and serves the       otherwise not at all. No register ever
                first transfer after the reset with up  holds a mix of two writes.
                to two more wait states.
core alone      Every transfer started while the        It ends with OKAY if ``ack`` came back
                fabric side sees the core in reset      first, otherwise with ERROR. Either way
                ends with ERROR. A transfer in flight   the core reset leaves every register at
                ends with OKAY or ERROR, and the bus    its reset value. A request dropped by the
                never hangs.                            reset is never executed after it.
both            As for a fabric reset, then ERROR       As for a core reset.
                until the fabric side sees the core
                out of reset.
==============  ======================================  ==========================================

The fabric side sees the core's reset level up to three ``fabric_clk`` cycles
after the core's reset synchronizer changes it. When the core leaves reset,
transfers get ERROR until the fabric side sees that, at most two
``core_clk`` cycles (the reset synchronizer) and three ``fabric_clk`` cycles
after ``core_rst_n`` rises.

Each reset must be held for at least 16 ``fabric_clk`` cycles (200 ns). For the
bridge the needs are:

* A core reset must be seen by the fabric-side synchronizer, which samples
  once per ``fabric_clk`` cycle, so it must last more than one cycle.
* A request in flight must be dropped before the core side leaves reset, or
  the core would take it as a new one. The fabric side drops ``req`` at most
  three ``fabric_clk`` cycles (37.5 ns) after the core enters reset, and the
  core side samples ``req`` again no earlier than two ``core_clk`` cycles
  after ``core_rst_n`` rises.
* After a fabric reset, the fabric side may load a new address in the first
  cycle. The core side takes the old bundle, if at all, no later than three
  ``core_clk`` cycles (18.75 ns) after ``req`` falls, so the fabric reset must
  outlast that.

The largest of these is about four ``fabric_clk`` cycles, so 16 cycles leave a
margin of four. Reset tests use exactly this length.

Interrupt path
^^^^^^^^^^^^^^

An event sets its IRQ_STATUS bit at the end of the cycle of its pulse, and
``irq_core`` follows one cycle later. ``irq_core`` then passes a two-stage
synchronizer and an output register in the fabric domain, so ``irq`` follows
within three ``fabric_clk`` cycles. From the event pulse to ``irq`` is thus at
most two ``core_clk`` cycles and three ``fabric_clk`` cycles (50 ns at
160 MHz and 80 MHz), one more with a late synchronizer. Because ``irq_core``
and ``ack`` change at the same core edge and take the same path into the
fabric domain, ``irq`` has fallen by the end of the cycle in which the write
that clears the last enabled bit ends with OKAY, or one cycle later. A fabric
reset holds ``irq`` low, and a core reset clears IRQ_STATUS.

Power
^^^^^

Each shadow register, the whole active copy, each counter, the calibration
write registers and the read data register load through their own
``clock_gate``, enabled by their write, COMMIT, event, calibration write or
access. The gates open in scan shift through ``scan_en``. The bridge has no
clock gates because it has no ``scan_en`` port and only about 170 flops.

Second revision: element disable
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The second revision turns the reserved word at 0x014 into ELEMENT_DISABLE.
The register file holds six flops for it, reset by the core reset like
IRQ_ENABLE and loaded at the end of the cycle of a write access, with no
shadow copy. Bits 31:6 of the write data are dropped, and a read returns the
six flops in bits 5:0 with zeros above. The flops drive
``cfg_element_disable``, which the solver reads once for each reply (section
Solver, Second revision: element disable). Accesses reach the register file
one at a time and no event changes the register, so nothing else can meet a
write to it in the register file. The only order that matters is that of a
write and the solver's take of a reply, which the solver's section fixes.
