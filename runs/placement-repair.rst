placement-repair
----------------

Placed timing at the slow corner, before the clock tree, was -0.50 ns
(TNS -9.9 ns) against the aim of -0.31 ns. The worst paths in the placed
report were::

  -0.50  g_pair_a[4].g_pair_b[5].u_pair.a_q[18] -> cycle_re_q[15]   products of both lanes, 31 levels
  -0.44  smp_valid -> u_capture.sample_count[15]                    port, 8 unsized inverters, then the count
  -0.39  u_core_reset.stage2 -> g_ring[0].u_ring.u_aligner.lane_valid (recovery)
  -0.35  smp_data[73] -> u_capture.data_in[73]                       port to a register 4 stages away

The placement stage ran only electrical repair, so long wires kept the
drivers that synthesis gave them. Three changes followed, one run each:

1. The pair correlator registers each lane's sum apart (rtl change, same
   latency), and the placement stage ends with a setup repair aiming
   0.1 ns beyond the clock. Every data path then met; the worst path became
   the core reset's recovery at -0.64 ns, through a chain of 36 buffers
   from ``u_core_reset.stage2`` to the pair units, which the repair could not
   shorten.
2. ``reset_sync`` gives 30 registered copies of the release, one for each
   unit. Placed WNS +0.18 ns, TNS 0. Before the setup repair of that stage
   (after electrical repair) the worst path was the solver's issue read at
   -0.45 ns. The routed layout of this run read +0.41 ns setup and
   +0.07 ns hold in the flow's own extraction.
3. With the capture unit's clock gates split per bank (run route-repair),
   placed WNS +0.19 ns, TNS 0; before the stage's setup repair -0.88 ns
   (a ring's macro address register on an unbuffered wire).

Hold at placement reads -0.70 ns with ideal clocks, on the macros' data
inputs; the clock tree stage repairs it with the macro branch's lead.
