Solver
~~~~~~

The solver turns a reply's 15 baseline sums into two direction cosines and an
arrival time, and it owns the calibration offsets. It copies the reply into
an input buffer in one cycle, finds the 15 phases with a CORDIC, subtracts
the offsets, and solves for (u, v) twice by least squares: first over a few
short reference baselines, whose phases cannot wrap, and then over every
weighted baseline after each phase has been unwrapped to the coarse answer.
It keeps each reply's raw phases until the validator has judged the reply, so
that a tightly validated reply can move the offsets later.

All the arithmetic is in integers and is repeated bit for bit by the model in
``model/aoa/solver.py``. The datapath is shared: two CORDIC engines, two
17 x 17 multipliers, two dividers and one set of accumulators, run by a
sequence of passes over the baselines.

Input buffer
^^^^^^^^^^^^

The solver takes a reply (``rep_taken`` high for one cycle) when it is idle,
a slot is free, ``rep_valid`` is high, and either ``rep_overrun`` or
``sums_valid`` is high. ``rep_taken`` is low while ``rst_n`` is low. In that
cycle the buffer copies the reply as it stands on the inputs.

==========================  ================  =====================================
Field                       Bits              Source
==========================  ================  =====================================
tag, pos_expected, overrun  8, 1, 1           ``rep_tag``, ``rep_pos_expected``,
                                              ``rep_overrun``
start                       16                ``rep_start``
S_b, b = 0 to 14            15 x 2 x 27       ``sum_s``
n_b                         15 x 7            ``sum_n``
E_b, L_b                    2 x 15 x 2 x 21   ``sum_e``, ``sum_l``
==========================  ================  =====================================

``rep_long`` is not copied, because nothing that the solver computes depends
on the reply's length. The buffer is free again when the reply's direction
is loaded into the output register, and a new reply can be taken in the next
cycle, even while the validator still holds off ``dir_ready``. An assertion
checks that the buffer is never loaded while it is full.

Phases
^^^^^^

Each S_b is first scaled to 16 bits. Let k be the number of leading bits
that both parts share with their own sign bit, not counting the sign bit
itself (0 to 26, and 26 for a zero sum). Both parts are shifted left by k
within 27 bits and their top 16 bits are kept, which gives X0 and Y0. For
example S = (-1, 0) gives k = 26 and (X0, Y0) = (-32768, 0).

The CORDIC works on 20-bit x and y and an 18-bit angle z in 2^-18 turn,
wrapping modulo 2^18.

1. If X0 < 0, start from x = -4 X0, y = -4 Y0, z = 2^17 + 2. Otherwise start
   from x = 4 X0, y = 4 Y0, z = 2.
2. For i = 0 to 15, if y >= 0 then x, y, z = x + (y >>> i), y - (x >>> i),
   z + T_i, else x, y, z = x - (y >>> i), y + (x >>> i), z - T_i, where
   >>> is an arithmetic shift and all three use the old x and y.
3. The raw phase is phi = z >>> 2 taken as 16 bits (one turn = 65536). The
   2 that z starts with rounds it to the nearest step.

T_i = round(2^18 atan(2^-i) / 2 pi):

====  ======  ====  =====  ====  ====  ====  ====
i     T_i     i     T_i    i     T_i   i     T_i
====  ======  ====  =====  ====  ====  ====  ====
0     32768   4     2604   8     163   12    10
1     19344   5     1303   9     81    13    5
2     10221   6     652    10    41    14    3
3     5188    7     326    11    20    15    1
====  ======  ====  =====  ====  ====  ====  ====

x and y stay below 2^19 in magnitude (2^17 sqrt 2 times the CORDIC gain of
1.647), so 20 bits never overflow. Over random sums the phase is within 2.1
steps of atan2(S.im, S.re). A zero sum gives a fixed phase of no meaning, and
its baseline normally has weight 0.

The calibrated phase is psi_b = phi_b - cal_b, a 16-bit difference taken as
signed, so it lies in [-1/2, 1/2) turn. The offsets cal_b are the
``cal_offset`` output (baseline b in bits ``16b+15:16b``) and reset to 0.

Weights
^^^^^^^

Baseline b has weight w_b = 1 when n_b >= 1 and n_b >= ``cfg_n_min``, and
0 otherwise. A baseline with no accepted pulse therefore has weight 0 at any
``cfg_n_min``, 0 included, since its zero sums give a phase of no meaning.
The weights are formed in one place, as one signal per baseline, and every
later use reads them from there: the masks of both solves, the degraded bit
and, through the slot store, the calibration update. ``dir_degraded`` is set
when any w_b is 0.

Geometry and sign convention
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Element e sits at (x_e, y_e), in 1/1024 wavelength, from ``cfg_elem_pos``
bits ``32e+15:32e`` and ``32e+31:32e+16``, both signed. Baseline b joins
elements (a, c), a < c, in the order (0,1) (0,2) .. (0,5) (1,2) .. (4,5), and
its vector is B_b = (a_b, c_b) = (x_a - x_c, y_a - y_c), 17 bits signed.

(u, v) are the direction cosines of the direction towards the source. A
plane wave then reaches element e with the phase 2 pi (x_e u + y_e v) / 1024
radians ahead, so the pair product x_a conj(x_c) has the phase

.. code-block:: text

   psi_b = (a_b u + c_b v) / 1024 turns

In the solver's units (psi in 2^-16 turn) this is psi_b = 64 (a_b u + c_b v).

Least-squares solve
^^^^^^^^^^^^^^^^^^^

Over a set of baselines the normal equations are G (u, v) = R / 64 with

.. code-block:: text

   G = [Gxx Gxy; Gxy Gyy] = sum of [a a, a c; a c, c c]
   R = (Rx, Ry)           = sum of (a psi, c psi)

The coarse set is every baseline with w_b = 1 and bit b of ``cfg_ref_mask``
set, and the fine set is every baseline with w_b = 1. The mask should hold
baselines shorter than half a wavelength, so that their phases cannot wrap.

Each system is brought to 17-bit operands before it is solved.

1. s = max(0, L - 16), where L is the bit length of (Gxx OR Gyy). G' = G >> s,
   an arithmetic shift, so Gxx' and Gyy' lie in [0, 2^16) and Gxy' in
   [-2^16, 2^16).
2. R' = R >> (s + 8), arithmetic. If Rx' or Ry' lies outside [-2^16, 2^16),
   the reply is unsolved.
3. det = Gxx' Gyy' - Gxy'^2, Nu = Gyy' Rx' - Gxy' Ry' and
   Nv = Gxx' Ry' - Gxy' Rx'. If det < 2^18, the system is singular and the
   reply is unsolved.
4. For N = Nu and N = Nv, Q = floor(2^18 abs(N) / det). If 2 abs(N) >= det,
   Q has overflowed.

Since G = 2^s G' and R = 2^(s+8) R', u = 2^8 Nu / (64 det) = 4 Nu / det, so
Q / 2^18 is abs(u) / 4.
The coarse answer (U, V) is in 1/32768: abs(U) = (Q + 1) >> 1, negated when N <
0, and saturated to [-32768, 32767], also when Q overflowed. The fine answer,
``dir_u`` and ``dir_v`` in 1/2048, is abs(u) = (Q + 16) >> 5, negated when N < 0
and saturated to [-2048, 2047]. Both round half away from zero, and both
saturate a cosine beyond 1.

Between the two solves each weighted phase is unwrapped to the whole turn
nearest the coarse prediction:

.. code-block:: text

   k_b = (a_b U + c_b V - 512 psi_b + 2^24) >> 25

and the fine set uses psi_b + 65536 k_b. The prediction a U + c V is in
2^-25 turn, and k_b is always in [-128, 128].

Ranges
^^^^^^

Positions may use their whole 16-bit range, which gives baselines of up to
64 wavelengths. Every sum then fits its register and no step can overflow
unnoticed.

======================  ===========================  ===========================
Value                   Largest magnitude            Held in
======================  ===========================  ===========================
a_b, c_b                65535                        17 bits signed
Gxx, Gyy                15 x 65535^2 < 2^36          45-bit accumulators
Gxy                     < 2^36                       37-bit accumulator
coarse Rx, Ry           15 x 65535 x 2^15 < 2^35     45-bit accumulators
fine Rx, Ry             < 2^35 + 2^16 x 2^27 < 2^44  45-bit accumulators
G', R'                  2^16                         17 bits signed
det                     < 2^32                       35 bits signed
Nu, Nv                  2^33                         35 bits signed
a U + c V               < 2^32                       35 bits signed
k_b                     128                          9 bits signed
======================  ===========================  ===========================

The R' test in step 2 only fails for data that no plane wave gives. For
abs(u), abs(v) <= 1 the exact solution has abs(Rx) <= 64 (Gxx + abs(Gxy))
< 2^(s + 23), so abs(Rx') < 2^15. R' leaves 17 bits only when the least-squares answer has a
cosine beyond 2 in magnitude.

The determinant threshold 2^18 is about 2^-12 of the largest det that the
normalization allows (G' near 2^15 to 2^16). A reference set of collinear
baselines gives det = 0, and two equal reference baselines less than 1 to 2
degrees apart are also refused. A tiny reference set whose G stays below 2^16
is not scaled at all, and two perpendicular baselines then need to be at
least 1/45 wavelength long to pass.

Arrival time
^^^^^^^^^^^^

Etot is the sum over the 15 baselines of abs(E_b.re) + abs(E_b.im), and Ltot
likewise for L_b. Both are below 2^25. If Etot + Ltot = 0, f = 0. Otherwise

.. code-block:: text

   f = min(floor((33 Ltot + Etot) / (2 (Ltot + Etot))), 15) - 8

which is 8 (Ltot - Etot) / (Ltot + Etot) rounded half up and limited to
[-8, 7]. ``dir_arrival`` is (16 ``rep_start`` + f) modulo 2^20, in 1/16
sample. For example, with all the preamble energy in the late halves f = 7,
and with equal early and late energy f = 0.

Direction record
^^^^^^^^^^^^^^^^

===================  =====================================================
Status               Record
===================  =====================================================
``DIR_SOLVED``       u and v from the fine solve, degraded from the weights
``DIR_UNSOLVED``     u = v = 0, degraded and arrival as for a solved reply
``DIR_OVERRUN``      u = v = 0, degraded = 0, arrival = 16 ``rep_start``
                     modulo 2^20
===================  =====================================================

A reply is unsolved when either solve is singular or its R' test fails. An
overrun reply takes no phases and no solve. Every reply, overrun or not,
gets a slot, and ``dir_slot`` names it. The direction is offered on
``dir_valid`` and held until ``dir_ready``.

Slots and calibration updates
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Eight slots hold the raw phases phi_b and the weights w_b of the replies that
the validator still holds. An overrun reply's slot holds weights of 0 and no
phases. At a take the solver claims the free slot with the lowest number,
and it takes no reply while all eight are busy.

The validator returns every slot on ``upd_valid`` and ``upd_ready``. With
``upd_apply`` low the slot is free from the next cycle. With ``upd_apply``
high the slot and the predicted direction (``upd_u``, ``upd_v``, signed,
1/32768) enter the update queue. The queue has eight entries, one for each
slot, and a queued update keeps its slot busy until it has been applied, so
the queue can never be full when an update arrives. ``upd_ready`` is
therefore high whenever the core is out of reset, and a tight validation
never stalls the validator, however many come during one solve.

The queue is applied in arrival order. An update of slot s with (U, V)
changes every offset whose baseline has w_b = 1 in that slot:

.. code-block:: text

   q_b   = ((a_b U + c_b V + 256) >> 9) modulo 2^16
   r_b   = phi_b - cal_b - q_b, taken as signed 16 bits
   cal_b = (cal_b + (r_b >>> cfg_cal_gain)) modulo 2^16

q_b is 65536 (B_b . (U, V)) rounded half up, the phase that the validator's
direction predicts. After the update the slot is free. An update of a slot
whose weights are all 0 changes nothing but still counts.

An update writes one offset a cycle, baseline 0 first, and reads that offset
in the same cycle, so r_b always sees the offset as it stands. It writes
baseline b in cycle t - 14 + b and raises ``ev_cal_update`` in cycle t, the
cycle that writes baseline 14, and frees the slot at the end of cycle t.
``cal_wr_valid`` sets the offset ``cal_wr_index`` to ``cal_wr_data`` at the
end of its cycle; in a cycle in which an update writes the same offset, the
AHB write wins. An index of 15 writes nothing.

Updates accepted before the cycle of a reply's ``rep_taken`` are all applied
before that reply reads any offset; those accepted in that cycle or later
wait until its phases have been calibrated. The solver applies updates while
it is idle or holding a direction, and, for the updates that a take found in
the queue, at the start of the next solve. Updates run one after another,
19 cycles each.

Sequence and cycle budget
^^^^^^^^^^^^^^^^^^^^^^^^^

Counted from the cycle T of ``rep_taken``, a reply runs as below. The two
CORDIC engines take the even and the odd baselines, 17 cycles a phase, while
the multipliers apply the owed updates and build the Gram matrices, which
need no phases. The coarse right-hand side pass reads each phase as soon as
it has been written.

===============  ==========================================================
Cycles           Step
===============  ==========================================================
T+1              weights into the slot, arrival sums start, first
                 normalization
T+2 to T+137     phases, two at a time; Etot, Ltot and f by T+36
T+1 on           owed updates, one every 20 cycles
T+2 to T+77      coarse and fine Gram passes (2 cycles a baseline), G', s
T+78 to T+145    coarse right-hand side, waiting for the last phase, R'
T+146 to T+171   det, Nu, Nv, coarse divisions, rest of the fine
                 right-hand side
T+172 to T+209   prediction pass (k_b), then the 2^16 k_b pass
T+210 to T+237   fine R', det, Nu, Nv, fine divisions
T+238            direction loaded, ``dir_valid`` high from T+239
===============  ==========================================================

Owed updates run one every 20 cycles (19 cycles each and one cycle between
two), and the Gram passes start in the cycle after the last of them ends.
The Gram passes and up to two owed updates fit within the phase time, so a
reply that owes at most two updates takes 239 cycles from ``rep_taken`` to
``dir_valid``, against 265 (60 C + 25) for a short reply. From three on the
updates set the time: ``dir_valid`` rises 192 cycles after the cycle in which
the last owed update ends. A reply that owes n updates, none of them started
at its take, thus takes 191 + 20 n cycles: 251 for three, 271 for four, 291
for five, 311 for six and 331 for seven. An owed update that is already
running at the take counts with the cycles it has left. No reply owes more
than seven: a queued update keeps its slot busy, and a take needs a free one
of the eight slots. ``scripts/solver_time.sh`` measures the time for one to
five owed updates; six and seven follow from the same sequence and have not
been run. An overrun reply takes 3 cycles.

Each multiplier pass reads the phase, the offset and the element pair of a
baseline a cycle before it issues that baseline, into registers, and the sum
for the CORDIC and the arrival half sums are selected a cycle ahead in the
same way. A phase or an offset that is written in that cycle is taken from
the write, so the read returns what a read in the issue cycle would and costs
no cycle. The wide reads of the phase store and of the input buffer thus end
in registers of their own, and the subtraction of the offset and the choice
of the multiplier operands follow in the next cycle.

Offsets are read from the coarse right-hand side pass to the end of the
prediction pass. No update is applied in that window, and an AHB write
during it changes the phases of that one reply part way through.

The configuration is read as the reply goes through: ``cfg_n_min`` in the
cycle after the take, ``cfg_elem_pos`` and ``cfg_ref_mask`` in every pass,
and ``cfg_cal_gain`` at each offset write. A change while a reply is in the
solver therefore takes effect part way through that reply.

Second revision: element disable
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The second revision gives the weights one more condition. Baseline b, which
joins elements a and c, has w_b = 1 only when n_b >= 1, n_b >= ``cfg_n_min``
and neither bit a nor bit c of ``cfg_element_disable`` is set. Disabling element 4,
for instance, sets the weights of baselines 3, 7, 10, 12 and 14, the pairs
(0,4), (1,4), (2,4), (3,4) and (4,5), to 0. Everything else follows from the
weights as they are formed in the base design:

* a disabled baseline is left out of the coarse and the fine set,
* ``dir_degraded`` is set, since a weight is 0,
* the slot keeps the reply's weights, so a later update of that slot leaves
  the disabled baselines' offsets unchanged and moves the others as before,
* a system that the remaining weights leave singular, or with a failed R'
  test, gives ``DIR_UNSOLVED`` (all six or five elements disabled leave no
  baseline at all),
* the arrival time still uses E_b and L_b of all 15 baselines, weighted or not,
* an overrun reply keeps ``dir_degraded`` at 0.

The solver reads ``cfg_element_disable`` once for each reply, in cycle T+1
after ``rep_taken``, where it stores the weights in the slot and forms the
degraded bit, and uses that one value for the whole reply. A write that the
register file has completed by the end of cycle T therefore applies to the
reply taken in T, and a later one applies from the next reply on. A change
during a reply's solve or while its slot waits for the validator does not
touch that reply. The register adds no cycle to the sequence above.

Size
^^^^

Synthesized alone at the slow corner with a 6.25 ns clock and 0.69 ns of
uncertainty, the solver has 26,000 cells (0.50 mm^2), of which 6,300 are
flip-flops, and meets the clock by the synthesis estimate of the layout.
Synthesized with 1.04 ns of uncertainty, which keeps 0.35 ns more on every
path for the wires of the whole block, it still meets, at 26,200 cells.
Most of it is storage that the interfaces fix. The split below comes from a
run that keeps the modules apart, and the input buffer's share is an
estimate.

=======================================  ======  ================================
Part                                     Cells   Of which
=======================================  ======  ================================
phase store (8 slots)                    4,300   2,040 flip-flops, 128 clock gates
input buffer and its selects             3,650   2,340 flip-flops
two multipliers                          2,850
two CORDIC engines and the scaling       2,550
two dividers                             1,350
offsets, queue, passes, accumulators,    11,300
normalization, sequence
=======================================  ======  ================================

Verification
^^^^^^^^^^^^

The unit testbench drives the buffer with sums that the model makes (plane
waves with noise and calibration offsets, random sums and counts, full-range
and collinear geometries, overrun records), returns slots in random order
with random ``upd_apply``, aims AHB writes at update writes, and holds
``dir_ready`` low at random. A checker replays the logged transfers through
the model cycle by cycle and compares every direction field, ``dir_slot``,
the offsets in every cycle, and it measures the cycle
budget.
