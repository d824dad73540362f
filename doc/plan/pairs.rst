Pair correlators
~~~~~~~~~~~~~~~~

Each of the 15 ``pair_correlator`` instances correlates one element pair
(a, b) with a < b, in the baseline order given under Unit interfaces. For
every pulse it forms the conjugate product of the two elements' samples and
sums it over the pulse's eight samples, and over each half of the pulse for
the arrival-time refinement.

With sample k of element e written as x = I + jQ (8-bit signed I and Q), the
sums of one pulse are

.. code-block:: text

   P = sum over k = 0..7 of x_a[k] * conj(x_b[k])
   E = sum over k = 0..3   (early half)
   L = sum over k = 4..7   (late half)

   Re = Ia Ib + Qa Qb
   Im = Qa Ib - Ia Qb

so a positive imaginary part means that element a leads element b. The sums
are exact, with no rounding or saturation. One sample's real part lies in
[-32512, 32768] and its imaginary part in [-32640, 32640], so the pulse sum
needs 20 bits (``PAIR_W``, at most 2^18 = 262,144 at full scale) and a half
sum 19 bits (``HALF_W``). Note that -128 on every input gives the one value
that does not fit in 16 bits per sample (Re = 32768).

======================  ====  =============================================
Port                    Bits  Meaning
======================  ====  =============================================
``lane_valid``          1     the lanes carry a pulse cycle (element a's
                              ring)
``lane_a``, ``lane_b``  32    two samples a cycle, sample k in bits
                              ``16k+15:16k``, I in the low byte
``pp_valid``            1     one cycle, the sums below are new
``p_sum``               40    P, {Im, Re}, Re in bits 19:0
``e_sum``, ``l_sum``    38    E and L, {Im, Re}, Re in bits 18:0
======================  ====  =============================================

Pulse cycle c (0 to 3) carries pulse samples 2c and 2c + 1. Pulses come in
runs of exactly C = 4 cycles and may follow each other with no gap, so the
unit counts the cycles of a run to find each pulse's boundaries. Both rings
of a pair run in step, so ``lane_valid`` of element a stands for both.

Pipeline
^^^^^^^^

The lanes come from rings up to 1.6 mm away, so they are registered before
any logic. After that each lane's sample goes through two 8x8 products and
one adder for the real part and two for the imaginary part, and the four lane
sums (17 bits each) are registered. The accumulator adds the two lanes' sums
(18 bits) to its running value over the two cycles of a half pulse, the early
half is parked until the late half is complete, and then all three outputs
load together. Cycle 0 below is the first ``lane_valid`` cycle of a pulse.

=====  ===========================================================
Cycle  Step
=====  ===========================================================
0-3    lanes at the ports
1-4    input registers hold pulse cycles 0 to 3
2-5    per-lane products summed, Re and Im (17 bits each a lane)
4      accumulator and early register hold E
6      accumulator holds L
7      ``pp_valid``; ``p_sum = E + L``, ``e_sum`` and ``l_sum`` loaded
=====  ===========================================================

``PAIR_LAT`` is therefore 7. The outputs change only when they load, so they
hold from the ``pp_valid`` cycle until the next pulse's result, which is at
least 4 cycles later. The screening engines rely on this hold and read slot s
in the s-th cycle after ``pp_valid`` rather than copying all four slots at
once.

The registers are clock gated in five groups, each enabled only in the cycles
in which it loads: the input registers by ``lane_valid``, the per-cycle sums
and the accumulator by the valid bit of the stage before them, and the early
and output registers by their load cycles. With no pulse in flight every
gate is closed. Only the handful of control flops (valid bits, cycle count
and ``pp_valid``) run on the free clock and are reset. The data registers
have no reset, because nothing reads them before they have been loaded.

Most of the unit is the eight 8 x 8 products of a cycle (radix-4 Booth
digits in synthesis) and its 330 flops. In the first layout the products
and the sum of both lanes formed one stage of 5.1 ns of logic at the slow
corner, which missed the clock by 0.50 ns after placement. Registering the
lanes' sums apart (32 more flops a unit) moves the lanes' addition into the
accumulator stage, whose 18-bit three-input sum has room, and keeps
``PAIR_LAT`` and every result unchanged.
