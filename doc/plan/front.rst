Capture and rings
~~~~~~~~~~~~~~~~~

The front end turns the sample stream into pulses. ``capture`` writes every
element's samples into that element's ring, ``pulse_sequencer`` holds the
decoded replies and schedules one ring read per pulse, and each
``element_ring`` reads its three macros back and hands the eight samples of
the pulse to the pair correlators, ``LANES`` samples a cycle.

``smp_valid`` strobes once for every sample, normally every 10 core cycles
(16 MSps). The interface allows any spacing of 4 cycles or more. Element e
drives ``smp_data[16e+7:16e]`` (I) and ``smp_data[16e+15:16e+8]`` (Q), both
signed. ``capture`` registers ``smp_valid`` and ``smp_data`` at the pins, and
the registered valid is ``strobe``.

=================  =====  =======================================================
Signal             Bits   Meaning
=================  =====  =======================================================
``strobe``         1      a sample sits in the input register this cycle
``sample_count``   16     samples captured since reset, modulo 2^16; in the
                          ``strobe`` cycle it already counts that sample
``ring_fill``      12     samples captured since reset, saturating at 4095
``wr_valid``       1      one cycle, a word of four samples is complete
``wr_macro``       2      ``w mod 3`` of that word
``wr_row``         8      ``w div 3`` of that word
``wr_data``        384    element e in bits ``64e+63:64e``
=================  =====  =======================================================

The first sample after reset has index 0. Sample s lives at ring position
``s mod 3072``, in word ``w = (s div 4) mod 768`` as sample ``k = s mod 4``
of that word, which sits in bits ``16k+15:16k`` of the element's 64 bits. When
sample k = 3 has been packed, ``wr_valid`` is high for one cycle and the word
goes to macro ``w mod 3`` at row ``w div 3``. Each ring therefore holds 3072
samples (192 µs) in three ``sram_256x64`` macros of 256 rows.

The four sample slots of a word are registers gated by slot, and each slot
has two clock gates with the same enable: one for elements 0 to 2, whose
rings sit in the west bank, and one for elements 3 to 5 in the east bank.
With one gate a slot's gated clock net ran from the die's centre to both
banks, and its root buffer drove 321 fF of routed wire at the slow corner,
over the 300 fF limit.

A ring holds its pending word in the macro's write-data register and writes
it in the first cycle in which no read is requested. Reads come at most once
in C = 4 cycles and a new word at most once in 16, so the write always
completes well before the next word arrives. The macro's clock-to-output
access is about 5.3 ns at the slow corner, so every macro output goes straight
into a DOUT register with no logic between them. The DOUT registers are clock
gated and load only in the cycle after a read. Each macro's registers have a
gate of their own, because they sit in that macro's channel: with one gate a
ring, the gated clock spanned two channels and its tree's root drove 310 fF
of routed wire at the slow corner, over the 300 fF limit.

A pulse read moves through the ring as follows, counted from the cycle T in
which ``rd_en`` is high.

=========  =============================================================
Cycle      Step
=========  =============================================================
T          ``rd_en``, ``rd_row``, ``rd_rot`` and ``rd_phase`` are valid
T+1        the macro input registers hold the read (rows as given)
T+2        macro access, DOUT clock gate enabled
T+3        the DOUT registers hold the 12-sample window
T+4        first of C cycles with ``lane_valid`` high
=========  =============================================================

``RING_LAT`` is therefore 4. In pulse cycle c (0 to C-1) the lanes carry the
pulse's samples ``LANES c`` to ``LANES c + LANES - 1``, sample j of the cycle
in bits ``16j+15:16j`` with I in the low byte. A lane that would carry a
sample beyond the eighth (only at three lanes) is zero. ``lane_data`` comes
from a register in the ring's read column, because the pair array can be
1.6 mm away.

The aligner needs no barrel shifter. Number the 12 DOUT samples physically,
``x = 4m + q`` for sample q of macro m. Window sample i (the window starts
with word w) sits at ``x = (4 rd_rot + i) mod 12``, so the pulse's first
lane starts at ``x = (4 rd_rot + rd_phase) mod 12`` and every later pulse
cycle moves it on by ``LANES``, modulo 12. The aligner keeps this position as
a 12-bit one-hot select.

Ring addressing
~~~~~~~~~~~~~~~

A pulse that starts at ring position p uses the window of the three words
w, w+1 and w+2, with

- ``w = (p div 4) mod 768`` and ``rd_phase = p mod 4``,
- ``rd_rot = w mod 3``, so window word j comes from macro ``(rd_rot + j) mod 3``,
- macro m reads row ``((w + ((m - w) mod 3)) div 3) mod 256``.

With ``w = 3R + M`` this is row R for the macros ``m >= M`` and row R+1 for
the macros ``m < M``, and row 255 + 1 wraps to row 0. The three rows are
common to all six elements.

For example, a reply that starts at sample 8 has its first preamble pulse at
samples 8 to 15, in words 2 and 3. Word 2 is row 0 of macro 2 and word 3 is
row 1 of macro 0, so a single row address for the three macros would lose
half the pulse. The rule gives ``rd_rot = 2``, ``rd_phase = 0`` and the rows
(1, 1, 0) for macros 0, 1 and 2, which read words 3, 4 and 2. The second
preamble pulse at sample 24 starts word 6 with ``rd_rot = 0`` and reads row 2
in all three macros. At the ring wrap, a pulse at position 3070 reads
word 767 (row 255 of macro 2) and words 0 and 1 (row 0 of macros 0 and 1),
with ``rd_phase = 2``, and its samples 2 to 7 are the ring's positions 0
to 5.

Since every pulse offset within a reply is a multiple of 8 samples,
``rd_phase`` is constant over a reply, and the reply's start modulo 12 fixes
both the first rotation and the phase. The testbench covers all 12 values.

Time base and descriptor age
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The demodulator and the core share no time base. A descriptor gives the
reply's start as an age in samples: age 0 means that the reply's first sample
is the last sample strobed before the cycle in which ``dsc_valid`` first
rises. The core keeps the age up to date while the descriptor waits, from
capture's ``strobe``, which is ``smp_valid`` registered, so that each
sample's strobe reaches the queue one cycle after the sample:

- every strobe after the first valid cycle, up to and including the
  acceptance cycle, is added at the port,
- every strobe after the acceptance cycle is added in the queue, up to and
  including the cycle in which the sequencer takes the descriptor.

The strobe in the first valid cycle is left out, because it belongs to the
sample strobed in the cycle before, which ``dsc_age`` already counts. The
queue marks the first valid cycle with a register that holds ``dsc_valid``
high and not accepted, so a cycle with ``dsc_valid`` high is the first valid
cycle when that register is low.

The internal age A saturates at 4095 (``AGE_MAX``), and so do the count at
the port and the count in each queue entry. A ``dsc_age`` above 4095 enters
as 4095, so a descriptor held for any time ends up as overrun and never
aliases back into the ring. When a descriptor follows an accepted one with
``dsc_valid`` still high, its first valid cycle is the cycle after that
acceptance. If ``dsc_valid`` falls before the descriptor is accepted, the
port count restarts at zero.

In the cycle in which the sequencer takes a descriptor, ``sample_count``
already counts a sample strobed in that same cycle, and so does A. The
reply's first sample index is then ``sample_count - 1 - A``, and
``rep_start`` is that value modulo 2^16. Because 2^16 is not a multiple of
3072, the sequencer keeps its own ring position from ``strobe``, modulo 3072,
and takes the reply's first ring position as that position less 1 + A.

For example, take samples every 10 cycles, with ``smp_valid`` high in
cycles 0, 10, 20 and so on, so that ``strobe`` is high in cycles 1, 11, 21
and so on. Call the sample strobed in cycle 0 sample s. A descriptor that
rises in cycle 1 with age 100 starts at sample s - 100. The strobe of
cycle 1 is sample s, which the age already counts, so it is left out. If the
descriptor is accepted in cycle 20, the strobe of cycle 11 counts at the port
and it enters the queue with age 101. If the sequencer takes it in cycle 61,
the strobes of cycles 21 to 61 make it 106. ``sample_count`` then counts
samples up to s + 6, so it is s + 7, and ``sample_count - 1 - 106`` gives
the first sample s - 100.

A core reset restarts ``sample_count``, ``ring_fill``, the write word and
the sequencer's ring position at zero, and empties the queue and the port
count. The macros keep their contents, but ``ring_fill`` keeps the sequencer
from reading them. The age of a descriptor that the demodulator holds across
a core reset counts strobes from the release only, so a descriptor of a reply
captured before the reset must not be presented afterwards. If its age puts
the start before the reset, it is reported as overrun.

Overrun
~~~~~~~

When the sequencer takes a descriptor with age A, the reply is correlated
only if all of these hold, where L is 1920 samples for a long reply and 1024
for a short one:

- ``A >= L + 16`` (``AGE_MARGIN``), so the whole reply is in the ring,
- ``A <= 2944`` (``AGE_OLDEST``), so the first read comes before the writer
  reaches the reply's first word,
- ``ring_fill >= A + 1``, so the first sample was captured after reset.

Otherwise the reply is an overrun. Nothing is read, and ``rep_valid`` is
raised with ``rep_overrun`` high. The margins are these:

=====================  ==========================================================
Margin                 Derivation
=====================  ==========================================================
newest end, 16         the reply's last sample is 17 or more samples old, so its
                       word is complete and written (a word needs at most three
                       more samples, and the write a few cycles)
oldest end, 128        the reply's first word is written over only when sample
                       first + 3072 or a later one arrives, 128 or more samples
                       after the descriptor is taken, while the first read
                       follows within 4 cycles, and later pulses run ahead of
                       the writer at 16 samples per C cycles against at most
                       one sample every 4 cycles
=====================  ==========================================================

A long reply is therefore correlated only when it is taken between 1936 and
2944 samples after its start, which leaves 1008 samples (63 µs) of queueing
after the earliest start. The demodulator must present a descriptor with an
age of at least L + 16 samples, or an idle sequencer takes it at once and
reports it as overrun.

Descriptor queue and sizing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue has four entries. Each holds the tag, ``dsc_long``,
``dsc_pos_expected``, the 112 bits, the entry age (``dsc_age`` saturated to
12 bits) and a 12-bit saturating strobe count, about 146 flops. The age and
the count are added only when the entry is taken, which keeps an adder off
the ``dsc_age`` input path. ``dsc_ready`` is registered, high when the queue
is not full and low while the core is in reset. An entry stays in the queue
while its reply is being read, because the sequencer fetches the bits from
it, and is released after the last read or at the overrun decision.
``dsc_reserved`` is not read in the base design. From the first revision
each entry also keeps the descriptor's pulse window (section Screening,
First revision: pulse window).

``LANES`` follows from a queue calculation (``model/queue.py``). Long replies
arrive at random at 150,000 per second and each holds the correlator for a
fixed ``116 C + 25`` cycles at 160 MHz, an M/D/1 queue. A reply whose
descriptor arrives when it ends (age 1920) survives a wait of up to
2944 - 1920 = 1024 samples, 64 µs or 10,240 cycles.

=====  =======  ===========  =========  ==================  =================
LANES  Service  Utilization  Mean wait  Waits beyond 64 µs  Simulated losses
=====  =======  ===========  =========  ==================  =================
1      953      0.893        25.0 µs    8.6 %               84,688 of 10^6
2      489      0.458        1.29 µs    1.2e-13             0 of 10^6
3      373      0.350        0.63 µs    8.4e-23             0 of 10^6
=====  =======  ===========  =========  ==================  =================

The service is in core cycles. At one lane about one long reply in twelve
would be lost, so two lanes is the smallest choice. At two lanes 0.9 % of
arrivals find four replies in the block (one being read and three waiting),
so the queue is full, ``dsc_ready`` is low and the demodulator holds the
descriptor at its port while its age counts on.

Pulse schedule
~~~~~~~~~~~~~~

A reply's pulses are the four preamble pulses at sample offsets 0, 16, 56
and 72 (pulses 0 to 3), then one pulse per data bit. Data bit i (0 to N-1,
with N = 112 for a long reply and 56 for a short one) is ``dsc_bits[111-i]``,
so the first bit sent is the most significant. It gives pulse 4 + i at
offset ``128 + 16 i`` when the bit is 1 and ``136 + 16 i`` when it is 0. A
long reply has 116 pulses and a short one 60.

The sequencer issues one read every C cycles, back to back within a reply,
and moves the window from pulse to pulse by a word step of 4, 10 or 4 words in
the preamble, 14 or 16 words to the first data pulse, and then
``4 + 2 (b_i - b_{i+1})`` words. Each read is followed by its pulse token
(``pt_valid``, ``pt_first``, ``pt_last``, ``pt_pre`` and ``pt_allow``, which
is high in the base design), ``RING_LAT + PAIR_LAT`` = 11 cycles after the
``rd_en`` cycle, so that it arrives with the pair correlators' ``pp_valid``
for that pulse.

When no reply is waiting to be taken (``rep_valid`` low, or ``rep_taken``
high) and the queue holds a descriptor, the sequencer takes the head entry
(cycle S), decides on overrun in S+1 and raises ``rep_valid`` with the reply's
fields in S+2. For a correlated reply the first ``rd_en`` follows in S+4.
The fields stay until ``rep_taken``, and while they wait, no descriptor is
taken and nothing is read, so the next reply's first pulse can never reach
screening before the solver has copied the running sums.

A long reply in back-to-back operation takes 115 C = 460 cycles from its
first to its last read and 11 more to its last token. If screening and the
solver raise ``rep_taken`` 4 cycles after the last token, the next reply's
first read follows 4 cycles after that, so a long reply takes 479 cycles at
two lanes, within the budget of 116 C + 25 = 489. Every cycle that screening
and the solver need beyond those 4 adds to the 479.

Crossing bus
~~~~~~~~~~~~

``xbus_pipe`` delays ``xbus_in`` by exactly two ``core_clk`` register stages
to ``xbus_out``, with no logic and no reset. The first stage stands beside the
north pins and the second beside the south pins. Both stages are scan flops.
