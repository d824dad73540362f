Screening
~~~~~~~~~

Screening keeps one running sum S per baseline and adds a pulse's sum P to it
only when P points the same way as S. A pulse that overlapping fruit has
garbled has another phase and is left out, so that the solver sees the phase
of the reply and not of the fruit. The work is shared by four
``screen_engine`` instances of ``SLOTS = 4`` slots each. Engine k serves
baselines 4k to 4k + 3, slot s being baseline 4k + s, and engine 3 uses only
three slots (``USED_SLOTS = 3``).

Baseline state
^^^^^^^^^^^^^^

==============  ==========  ==================================================
State           Bits        Meaning
==============  ==========  ==================================================
S               2 x 27      running sum, {Im, Re} (``SUM_W``)
n               7           pulses in S, saturating at 127 (``COUNT_W``)
seeded          1           S holds at least one pulse of this reply
score           3           confidence in S, 0 to 7
E_acc, L_acc    2 x 21      early and late half sums of the preamble pulses
                            in S (``HALF_ACC_W``)
==============  ==========  ==================================================

A long reply has 116 pulses of at most 2^18 per part, so S stays below 2^25
and never overflows. The four preamble half sums reach at most 2^19, which
fits in 21 bits. n never reaches its limit in a real reply, but it saturates
all the same.

Rules
^^^^^

Each pulse is applied to each baseline in order, as follows.

1. On the first pulse of a reply (``pt_first``) the baseline is cleared
   before the pulse is applied: seeded, n, score, S, E_acc and L_acc become 0.
   A baseline that is never seeded in a reply therefore ends with n = 0, and
   the solver gives it weight 0 instead of reading the previous reply's sums.
2. A pulse with ``pt_allow`` low changes nothing else. The pulse filter gates
   the update as a whole, so it covers seeding, accepting, rejecting and
   reseeding alike.
3. The first allowed pulse seeds the baseline: S = P (sign extended), n = 1,
   score = 1, seeded = 1, and E_acc = E and L_acc = L on a preamble pulse
   (``pt_pre``), otherwise 0.
4. Every later allowed pulse is tested against S and is then either accepted
   or rejected.
5. An accepted pulse adds to the state: S = S + P, n = n + 1 (saturating),
   score = min(score + 1, 7), and on a preamble pulse E_acc = E_acc + E and
   L_acc = L_acc + L.
6. A rejected pulse lowers the score by one, except that at score 1 the
   baseline is reseeded from the rejected pulse as in rule 3.

The score is what keeps one garbled pulse from costing the whole reply. If
fruit garbles the pulse that seeded S, the next clean pulse is rejected at
score 1 and takes over as the seed. Once S holds a few good pulses, the score
has climbed, and S survives up to six garbled pulses in a row. The half sums
go with S, so the arrival-time refinement only uses preamble pulses that are
part of the final S.

The test
^^^^^^^^

P and S are first brought to 10 bits by ``norm10``: both parts of the value
are shifted right (arithmetically) by the smallest k >= 0 for which both lie
in [-512, 511]. The same k is used for both parts, so the phase is kept.
For example (-513, 3) needs k = 1 and becomes (-257, 1), and (300, -200)
stays as it is. Then

.. code-block:: text

   X    = norm10(P) * conj(norm10(S))
   Re X = Pr Sr + Pi Si
   Im X = Pi Sr - Pr Si

and the pulse is accepted when ``Re X > 0`` and ``256 |Im X| <= t Re X``,
where t is ``cfg_tan_limit``, the tangent of the largest phase error in units
of 1/256.
Re X and Im X need 21 bits, both sides of the comparison fit in 27 bits, and
the comparison is exact. A phase error of 20 degrees, for instance, is
t = 93 (256 tan 20 degrees, truncated). t = 0 accepts only pulses exactly in
phase with S, and the largest value, 255, allows just under 45 degrees.

Worked examples
^^^^^^^^^^^^^^^

Both examples are a long reply of 116 pulses (0 to 115) on one baseline, with
t = 93, where fruit of a phase 120 degrees away from the reply's and of a
larger amplitude overlaps some pulses.

In the first, fruit garbles pulse 0 only.

=======  ============================  ===  =====
Pulse    Outcome                       n    score
=======  ============================  ===  =====
0        seed (fruit phase)            1    1
1        reject at score 1, reseed     1    1
2        accept                        2    2
3 - 6    accept                        6    6
7 - 115  accept                        115  7
=======  ============================  ===  =====

The reply ends with n = 115. Pulse 0 is the only pulse lost, and E_acc and
L_acc hold preamble pulses 1 to 3.

In the second, fruit covers pulses 0 to 19. S locks onto the fruit and its
score climbs to 7, so the clean pulses that follow are rejected six times
before the seventh one reseeds.

========  ============================  ===  ======
Pulse     Outcome                       n    score
========  ============================  ===  ======
0         seed (fruit phase)            1    1
1 - 19    accept (fruit phase)          20   7
20 - 25   reject                        20   6 to 1
26        reject at score 1, reseed     1    1
27 - 115  accept                        90   7
========  ============================  ===  ======

The reply ends with n = 90, S holds pulses 26 to 115, and E_acc = L_acc = 0
because every preamble pulse went into the discarded sum. The solver still
uses the baseline (90 is well above any sensible minimum), but this baseline
adds nothing to the arrival-time refinement.

Pipeline
^^^^^^^^

All pair correlators raise ``pp_valid`` in the same cycle T, and the pulse
token (``pt_valid``, ``pt_first``, ``pt_last``, ``pt_pre``, ``pt_allow``)
is aligned with it. Slot s enters the engine's pipeline in cycle T + s, and
its state is written at the end of cycle T + s + 3. The next pulse can come
at T + 4 at the earliest, and it tests slot s in cycle T + 4 + s, exactly one
cycle after that write. The loop through the state therefore closes in four
stages, and at two lanes the engine is busy in every cycle. An engine needs
at least four slots for this reason. At three lanes (three cycles a pulse) the
loop would have to be cut to three stages.

=========  =====  ==========================================================
Cycle      Stage  Work
=========  =====  ==========================================================
T + s      A      select slot s of ``p_in``, ``e_in`` and ``l_in``, read its
                  S, normalize P and S
T + s + 1  B      X, two 10 x 10 products for each part
T + s + 2  C      accept test, t Re X against 256 times the magnitude of Im X
T + s + 3  D      rules 1 to 6, write the slot's state
=========  =====  ==========================================================

Slot s reads its inputs from the pair correlators in cycle T + s rather than
copying all four slots in cycle T. This relies on the pair correlators
holding their sums from T to T + 3, which they do (section Pair
correlators), and saves 464 flops in every engine. The pulse's P, E and L
travel with the slot to stage D.

The token is only valid in cycle T. The engine keeps it for the later slots
of the pulse.

End of a reply
^^^^^^^^^^^^^^

When stage D has handled the last slot (s = 3) of the pulse with
``pt_last``, the engine raises ``done`` in the following cycle, T + 7 for a
last pulse at T. ``done`` and the outputs then hold until ``taken``, which is
high for one cycle and clears ``done`` in the next. The next reply's first
pulse never comes before ``taken``.

Every engine raises ``done`` in the same cycle, because the timing does not
depend on which slots are used. An unused slot is never written and reads as
a baseline with n = 0, so it can neither delay nor hold ``done``, whose AND
over the four engines is ``sums_valid``.

=====================  ===========  ==========================================
Port                   Bits         Meaning
=====================  ===========  ==========================================
``cfg_tan_limit``      8            t of the accept test
``pt_valid``           1            a pulse's sums are at ``p_in``, ``e_in``
                                    and ``l_in``, with the token below
``pt_first``           1            first pulse of the reply
``pt_last``            1            last pulse of the reply
``pt_pre``             1            preamble pulse (pulses 0 to 3)
``pt_allow``           1            the pulse filter passes this pulse
``p_in``               4 x 40       P of slot s in bits ``40s+39:40s``
``e_in``, ``l_in``     4 x 38       E and L of slot s
``s_out``              4 x 54       S of slot s, {Im, Re}
``n_out``              4 x 7        n of slot s
``e_acc``, ``l_acc``   4 x 42       E_acc and L_acc of slot s, {Im, Re}
``done``               1            the outputs hold the reply's result
``taken``              1            the solver has copied the result
=====================  ===========  ==========================================

The largest parts of an engine are the two 10 x 10 complex products, the
t x Re X product, the 4 to 1 selections in stages A and D, and about 1,050
flops, of which 596 hold the state of four baselines and about 450 carry P,
E and L down the pipeline. Trial synthesis at the slow corner gives about
6,200 cells for an engine of four used slots and 6,050 for three, with each
stage a little under 5.5 ns.

The valid bits of the four stages, the slot counter and ``done`` are reset
and run on the free clock. Each slot's state is reset to a cleared baseline
and sits behind a clock gate that opens only in the cycle in which stage D
writes that slot. The pipeline registers are gated by the valid bit of the
stage that loads them and have no reset.

Pulse filter
^^^^^^^^^^^^

``pt_allow`` is high for every pulse in the base design. It gates the update
of a pulse on all baselines at once, seeding included (rule 2), while the
clearing at ``pt_first`` (rule 1) does not depend on it.

First revision: pulse window
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first revision drives ``pt_allow`` from the descriptor's pulse window.
The field, the numbering of the pulses and which pulses a window blocks are
given in the interface document (Angle-of-arrival validator: interface,
section First revision: pulse window). The sequencer stores FIRST, LAST and
VALID in the descriptor's queue entry when the descriptor is accepted, 15
flops an entry, and for the pulse with index p of the entry's reply it
issues

.. code-block:: text

   pt_allow = not (VALID and FIRST <= p and p <= LAST)

with p counted from 0 at the reply's first pulse. Since p ends at the reply's
last pulse, a FIRST beyond it blocks nothing and a LAST beyond it blocks
through the last pulse, and no p lies in a window whose FIRST is above its
LAST. Screening itself is unchanged, and the filter acts by rules 1 to 3:

* A window over the preamble moves the seed to the first allowed pulse. On a
  clean long reply, pulses 0 to 5 blocked leave n = 110, and E_acc and L_acc
  stay 0, so the solver reports the unrefined start.
* A window over pulse 0 alone still clears every baseline at pulse 0, and
  pulse 1 seeds.
* A window over every pulse leaves every baseline cleared with n = 0, S = 0
  and no half sums. Every weight is then 0, the reply is unsolved and
  degraded, and its arrival time has f = 0. Nothing of the previous reply
  survives, because rule 1 does not wait for an allowed pulse.
* Garbled pulses outside the window are handled as in the base design, so
  the worked examples above still hold for the pulses that the window leaves.
  Fruit over pulses 0 to 19 with a window over exactly those pulses leaves
  n = 96 instead of 90, because pulse 20 seeds.

Blocked pulses are read and correlated as before and only their update is
skipped, so the reply's timing and the solver's take do not change. In the
model, ``window_filter`` gives the filter of a reply from its
``dsc_reserved`` word.
