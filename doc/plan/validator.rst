Validator and report queue
~~~~~~~~~~~~~~~~~~~~~~~~~~

The validator pairs each direction from the solver with the claimed position
that carries the same 8-bit tag, and sends exactly one 64-bit report per
direction to the report queue. A claimed position is not stored as it comes.
It first goes through a geometry engine that turns it into the direction in
which the array should see it, and only that prediction waits in the position
table. Pairing then needs no arithmetic beyond the comparison of two
directions, and a position that arrives last is reported within a fixed
number of cycles.

The unit is ``validator`` with three parts: ``geometry_engine``, the tables
and their controller in ``validator`` itself, and the report stages in
``validator_compare``. ``report_queue`` sits between the validator and the
``rpt_*`` port. The bit-true model is ``model/aoa/validator.py``.

=========================  ====  ====================================================
Signal                     Bits  Meaning
=========================  ====  ====================================================
``pos_valid``, ``_ready``  1     claimed position, from the port
``pos_tag``                8     reply tag
``pos_x``, ``_y``, ``_z``  24    ECEF position, signed metres
``dir_valid``, ``_ready``  1     direction from the solver
``dir_status``             2     0 solved, 1 unsolved, 2 or 3 overrun
``dir_u``, ``dir_v``       12    direction cosines, signed, 1/2048
``upd_valid``, ``_ready``  1     slot return to the solver
``upd_apply``              1     the reply was tightly validated
``upd_u``, ``upd_v``       16    prediction, signed, 1/32768 (0 unless ``upd_apply``)
``rq_push``, ``rq_data``   1/64  report into the queue
``rq_full``                1     the queue has no free entry, or is in reset
``ev_report``              1     a report is pushed
``ev_overrun``             1     a report with verdict overrun is pushed
``ev_pos_timeout``         1     a report with verdict position timeout is pushed
``ev_pos_dropped``         1     a position leaves without a pairing
=========================  ====  ====================================================

Geometry
^^^^^^^^

The validator needs the direction of the claimed position P seen from the spacecraft at
S (``cfg_sc_pos``), in the array frame given by the attitude matrix M
(``cfg_attitude``, signed Q1.14). That is the unit vector of r = M (P - S),
of which the report compares the first two components with the solver's u
and v. The engine computes it in fixed point with one signed 18 x 25
multiplier and an accumulator, in the steps below. ``>>`` is an arithmetic
shift right (floor), clamp17 limits to [0, 2^17 - 1] and clamp16 to
[-32768, 32767]. Every product and sum is exact in the widths given.

.. code-block:: text

   d_i    = P_i - S_i                            25-bit signed, i = x, y, z
   a_r    = sum over c of M[r][c] d_c            42-bit signed, r = a / 2^14 m
   behind = (a_z <= 0)
   e      = min over r of cls(a_r)               cls: bits below bit 41 that equal
                                                 bit 41, counted from the top (0..41)
   n_r    = (a_r << e) >> 24                     18-bit signed
   s      = n_x^2 + n_y^2 + n_z^2                36-bit unsigned
   k      = 1 if s >= 2^34, else 0
   sigma  = s >> (10 + 2k)                       24 bits
   y0, q0 = seed[sigma >> 19]                    Q1.16 and Q2.15
   c1     = 3 * 2^39 - q0 * sigma
   y1     = clamp17((y0 * (c1 >> 17) + 2^22) >> 23)          Q1.16
   q1     = clamp17((y1 * y1 + 2^16) >> 17)                  Q2.15
   c2     = clamp17((3 * 2^39 + 2^23 - q1 * sigma) >> 24)    Q2.15
   t_r    = (n_r * y1 + 2^9) >> 10               r = x, y, 25-bit signed
   u_p    = clamp16((c2 * t_x + 2^(23+k)) >> (24+k))
   v_p    = clamp16((c2 * t_y + 2^(23+k)) >> (24+k))

The common shift e scales the rotated vector so that its largest component
fills the 18 bits of n without changing its direction. The largest n_r in magnitude is
then at least 2^16, so s lies between 2^32 and 3 * 2^34, and sigma / 2^24
lies in [1/4, 1). With y = 1/sqrt(sigma / 2^24),
u = n_x / sqrt(s) = n_x y 2^-(17+k). The seed has 32 entries, of which 8 to
31 are used:

.. code-block:: text

   j     = max(index, 8)
   y0    = min(round(sqrt(2^38 / (2 j + 1))), 2^17 - 1)     1/sqrt((j + 1/2) / 32)
   q0    = min((y0^2 + 2^16) >> 17, 2^17 - 1)

Each Newton step is y' = y (3 - sigma y^2) / 2. The first takes y0^2 from the
table, so it costs two dependent products. The second is folded into the
cosines, u = (n_x y1) (3 - sigma y1^2) / 2, so that n_x y1 and n_y y1 are
formed while sigma y1^2 is still in the multiplier. The rounding constants
ride in the accumulate stage and cost nothing.

A position equal to the spacecraft's gives a = 0, so e = 41, n = 0 and
u_p = v_p = 0, and behind is set. Any attitude matrix is accepted. The
normalization works for any M, though only a rotation gives unit vectors.

The schedule is fixed. A position is taken in cycle t, and ``step`` counts
the cycles after it. A product issued in step i reaches the accumulator at
the end of step i + 1 and can be an operand again in step i + 2.

====================  ===========================================================
Step                  Work
====================  ===========================================================
1                     d = P - S
2 to 10               the nine products of M d, a row of M per three steps
12                    e and behind, n_x (one shifter serves n_x, n_y, n_z in
                      steps 12 to 14)
13 to 15              n_x^2, n_y^2, n_z^2
17                    k, sigma, y0 and q0 from the seed table
18, 20                c1, then y1
22 to 27              q1, t_x, c2, t_y, then u_p and v_p
29                    result ready (``done``), held until the validator takes it
====================  ===========================================================

The engine reads ``cfg_sc_pos`` in step 1 and the attitude in steps 1 to 9,
one entry a step. A COMMIT in that window gives one position a mix of the
old and new geometry. Software that needs a clean change must commit between
positions.

The model's self-test compares the result with double-precision floating point on the same
quantized inputs (M in Q1.14, positions in whole metres), for a spacecraft
400 to 800 km up and a target below 15 km that it can see, with a random
attitude. Half the cases instead take uniformly random 24-bit positions.

========================================  =====================================
Random cases                              Worst error of u_p and v_p
========================================  =====================================
20,000 (the model's self-test)            1.07 of 1/32768
200,000                                   1.08 of 1/32768
========================================  =====================================

About half of that error comes from the floor in n and half from the final
rounding. The behind flag agreed with floating point in every case.

Tables and pairing
^^^^^^^^^^^^^^^^^^

The direction table holds 4 entries (tag, degraded, u, v, arrival, slot) and
the position table 8 (tag, u_p, v_p, behind). Each entry also holds a
deadline, an expired flag, and its place in the order of writes, so that
"oldest" always means written first. Neither table ever refuses an entry.

In every cycle in which the validator runs (see Back-pressure) it does at
most one action, the first of these that applies:

#. The engine has a result. If a waiting direction has its tag, the position
   pairs with the oldest such direction, which leaves, and a report is made.
   Otherwise the prediction is stored. If the table is full it takes the
   place of the oldest position, which is dropped.
#. A direction is offered (``dir_ready`` is high exactly when no engine
   result is waiting). An overrun or unsolved direction, or one with
   ``dir_pos_expected`` low, is reported at once and never waits. Otherwise,
   if a waiting position has its tag, the direction pairs with the oldest
   such position, which leaves. Otherwise the direction is stored. If the
   table is full the oldest direction is evicted and reported with verdict
   position timeout.
#. A direction has expired. The oldest expired direction leaves and is
   reported with verdict position timeout.
#. A position has expired. The oldest expired position leaves and is
   dropped.

A position that waits is never consumed by an immediate report, so it stays
until it pairs, is replaced, or times out.

The timer ``now`` (24 bits) counts the cycles in which the validator runs.
An entry written in cycle c takes the deadline ``now + cfg_timeout`` modulo
2^24, with the values of cycle c. It expires in the first cycle in which
``now`` equals its deadline and stays expired. Without stalls an entry
written in cycle c is expired from cycle c + ``cfg_timeout`` on, and leaves
in that cycle unless an action above takes it. A ``cfg_timeout`` of 0 gives
2^24 cycles. A new ``cfg_timeout`` applies to entries written after it.

Events that meet in one cycle are ordered as follows:

* A direction and an engine result with the same tag: the position is handled
  first (stored, or paired with an older direction of that tag), and the
  direction is taken in the next cycle, where it finds the stored position.
* An arrival and an expiry: an expired entry no longer pairs, even in the
  cycle in which it expires and before it leaves. So a position that arrives
  in its direction's expiry cycle is stored, and the direction is later
  reported as position timeout.
* A full table and an expired entry: eviction and replacement take the
  oldest entry, expired or not. Its verdict or drop is the same as a
  timeout's.

Two consequences are checked by assertions. At most one action happens in a
cycle, and a waiting direction and a waiting position never share a tag.

Comparison and report
^^^^^^^^^^^^^^^^^^^^^

A pairing compares the direction (u, v in 1/2048) with the prediction rounded
half up to 1/2048. Each error is at most 4096 in magnitude, and the squared
error is in units of 2^-22:

.. code-block:: text

   e_u  = ((u_p + 8) >> 4) - u
   e_v  = ((v_p + 8) >> 4) - v
   err2 = e_u^2 + e_v^2                          26 bits

A prediction that is behind the array gives verdict behind array. Otherwise
the verdict is consistent when err2 <= ``cfg_window`` and inconsistent when
not. A consistent reply with err2 <= ``cfg_tight_window`` is tightly
validated: the report's calibration bit is set, and the slot goes back with
``upd_apply`` high and the prediction on ``upd_u`` and ``upd_v``. Every
other report returns its slot with ``upd_apply`` low and zeros there. The
angular error field is min(127, floor(sqrt(err2))) for consistent and
inconsistent verdicts and 0 for all others. The root is a restoring integer
square root of err2 when err2 < 16384, and 127 from there on.

========  ==============  ==========================================================
Bits      Field           Value
========  ==============  ==========================================================
63:56     tag             ``dir_tag``
55:53     verdict         0 consistent, 1 inconsistent, 2 no position,
                          3 position timeout, 4 unsolved, 5 behind array, 6 overrun
52        degraded        ``dir_degraded``
51        calibration     tightly validated
50:39     u               ``dir_u``
38:27     v               ``dir_v``
26:20     angular error   as above
19:0      arrival         ``dir_arrival``
========  ==============  ==========================================================

The verdicts follow one priority: overrun, unsolved, no position, position
timeout, behind array, then consistent or inconsistent. An immediate report
takes the first that its direction meets, and an evicted or expired
direction is always position timeout.

The comparison runs in five stages, which advance only in cycles in which
the validator runs. A report made by an action in cycle a is therefore pushed
in cycle a + 5 if nothing stalls, and reports leave in the order of their
actions.

======  =============================================================
Stage   Work
======  =============================================================
1       action: direction fields and prediction registered
2       e_u and e_v
3       err2
4       window compares, root bits 6 to 3
5       root bits 2 to 0, verdict and report word
======  =============================================================

Back-pressure
^^^^^^^^^^^^^

The validator runs in a cycle when the report queue has room and the solver
can take a slot return. The solver's update queue has an entry for every
slot, so ``upd_ready`` is high whenever the core is out of reset and only
the report queue stalls the validator:

.. code-block:: text

   run       = !rq_full && upd_ready
   rq_push   = report_valid && run
   upd_valid = report_valid && !rq_full
   dir_ready = rst_n && run && !engine_done
   pos_ready = rst_n && !rq_full && engine_idle

While ``run`` is low nothing moves: no action, no direction taken, no
report stage advances, and the timer holds, so no entry is evicted or times
out during a stall. The report and its slot return complete in the same
cycle, because ``upd_valid && upd_ready`` equals ``rq_push``. ``upd_valid``
never depends on ``upd_ready``.
``pos_ready`` is low while the engine holds a position and while the queue is
full. An engine that already has a position finishes it during a stall and
holds the result. A long stall thus reaches the solver and the descriptor
port, and replies that wait too long become overrun at the sequencer. No
report is lost, and every direction gives exactly one report.

``ev_report``, ``ev_overrun`` and ``ev_pos_timeout`` pulse in the push cycle
of their report, so evictions count as position timeouts.
``ev_pos_dropped`` pulses in the cycle in which a position is replaced or
leaves by timeout.

Latency
^^^^^^^

With ``rpt_ready`` high, a pairing reaches the port within 35 cycles of the later of the direction's acceptance and the position's
acceptance. That figure comes from two cases:

* Position last, accepted in cycle t. The result is ready in cycle t + 29, and
  as the first action it is taken at once. The report is pushed in
  t + 34, and the queue shows it in t + 35.
* Direction last, accepted in cycle a. The action happens in the same cycle,
  and the report is at the port in a + 6. If the position is still in the
  engine, the first case applies and counts from the earlier position.

The queue adds one cycle only when it holds at most one report, which is
always so while ``rpt_ready`` stays high. The figure leaves 5 cycles of the
40 that the specification allows. Positions offered back to back are accepted
every 30 cycles, because ``pos_ready`` is low while the engine works. In the
unit tests with four directions waiting and positions offered in every cycle,
every pairing reached the port 35 cycles after its position was accepted.

An assertion in ``validator`` checks every pairing. It counts the cycles in
which the validator runs from the later acceptance to the push, and requires
at most 39. The registers behind it are read only by the assertion, so
synthesis removes them. The figure holds for every sequence of tight
validations: calibration updates wait in the solver's eight-entry queue,
which is never full, so they never stop the validator.

Report queue
^^^^^^^^^^^^

``report_queue`` is a 4-entry FIFO built as a shift register. Entry 0 drives
``rpt_valid`` and ``rpt_data`` directly from registers. A pop moves every
entry down by one, and a push fills the first free entry after that move, so
a push and a pop can share a cycle. ``full`` is high when all four entries
hold a report, and also while ``rst_n`` is low, so that nothing is pushed in
reset. ``rpt_valid`` is low in reset. A report leaves when ``rpt_valid`` and
``rpt_ready`` are both high.

Reset
^^^^^

A core reset empties both tables, the report stages and the queue, stops the
engine and clears the timer. ``pos_ready``, ``dir_ready``, ``upd_valid`` and
``rpt_valid`` are low while ``rst_n`` is low. Table entries, the engine's
datapath and the report stages' data have no reset, because their valid flags
guard them.

Size and timing
^^^^^^^^^^^^^^^

Each module was synthesized alone at 6.25 ns at the slow corner, with 0.69 ns
taken off the period for uncertainty, scan muxes and wires, the port budgets
of the specification on ``pos_*`` and ``rpt_*`` and 0.5 ns at the other
ports. The slack is the synthesis tool's estimate with the layout's wires and
buffers. The validator's figure includes the engine and the report stages.

====================  =======  =========  ========================
Module                Cells    Flops      Slack at 6.25 ns
====================  =======  =========  ========================
validator             11,277   2,078      met (0.002 ns)
geometry_engine       6,021    574        met (0.02 ns)
validator_compare     1,824    548        met (0.08 ns)
report_queue          1,064    260        met (0.12 ns)
====================  =======  =========  ========================

The synthesis tool spends spare time on area, so a small figure here does not
mean a tight path. The engine alone still met its estimate at 5.75 ns. Before
buffering, with ideal clocks, the same runs show -0.57 ns into the engine's
product registers, -0.49 ns into the squared error and -0.88 ns on the 25-bit
difference in the whole validator. The layout estimate includes the buffering
that removes these, and the placed design must confirm it. The
largest parts of the validator are the multiplier's two partial-product arrays
(about a fifth of its area) and the tables' 900 flops. The plan's
estimates were 11,000 and 800 cells.
