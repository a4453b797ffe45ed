top-route-12: word 0 waits for cycle 0
======================================

Since top-route-11 the config bus forms each word from cycle 2, the cycle at
which every load of the timer's count resumes, and armed the next word in that
cycle. A load in cycles 20 to 24 of the crossing in which word 8 went out (the
first bc0 after a core reset, or one out of place) skips cycle 0, where the top
makes the tiles' crossing strobe. The bus then sent word 0 of the next pass in
the resumed crossing, before any strobe, and each tile discarded the pass that
the bus had already counted as whole. After a core reset the tiles then fitted
with the set that they load in reset (TMAX, VP(4) and VS(4) all 492) for nine
crossings, while STATUS bit 2 and the feeders' ready were already high.

The bench run ``resets,first_bc0`` now plays that case from the pins: every
register at its default, bc0 high at edge 225 after the release of core_rst_n
(two cycles after word 8 of the first pass), and four DT hits of crossing 1 on
stream 0 at edges 353 to 359. On the RTL of release 1.0.3 (commit 98105ef) it
gave:

.. code-block:: text

   MISMATCH first bc0 at edge 225, two cycles after word 8 of the first pass: tile 0 sent 1 superprimitives, expected one, 0x100006746ce00027
     first bc0 at edge 225, two cycles after word 8 of the first pass: tile 0 seen at crossing 2287: fitted 1, sl=0 t=39 pos=1105 slope=36 chi2=0 four=1 ...
       expected after batch 2279 (issue 2285), fitted 1: sl=0 t=39 pos=13936 slope=826 chi2=0 four=1 matched=0 stream=0 miss=0
   ...
   first bc0 in cycle 20 of the crossing of word 8, first pass: 8 errors
   ...
   first bc0 in cycle 24 of the crossing of word 8, pass after a commit: 8 errors
   BENCH FAIL 107 errors

The run's new cases put the first bc0 in each of the 25 cycles of the crossing
of word 8, of the first pass and of the pass that a commit in crossing 1
starts with another set (TMAX 470, VDRIFT 47000, the standard wire offsets).
Each sends one muon a tile in every crossing from the first in which the
feeders are ready, for 13 crossings, with layer sets that use all six
products, and checks the edge at which the feeders go ready against the plan.
On the 1.0.3 RTL the ten cases with the bc0 in cycles 20 to 24 failed with 8
errors each, one a tile. The run also puts a bc0 out of place in each of the 25
cycles of a crossing of word 8. Those cases failed there only on their plan
(the older bus sends word 0 a crossing sooner after the last first-bc0 case).
A probe of the 1.0.3 RTL, not kept, put each such bc0 after a first bc0 in
cycle 10 and saw no wrong fit. The flush resets the tiles, and the feeders
went ready one crossing sooner than now.

The bus now arms word 0 only once the count has shown cycle 0 since it sent
its last word (one flop, ``strobe_since_send``, set at cycle 0 and cleared at
a send). After such a load word 0 waits one crossing, and the tiles take the
pass at the strobe that ends the resumed crossing. Every other load leaves the
pass's timing as it was, so the workload and the other ten runs are unchanged,
and the feeders still go ready at a pass's word 8. No clock gate's enable
changed. With the change every run of the bench passes, ``resets,first_bc0``
in 170,495 cycles.

The other sequences that rely on the timer showing a given cycle were read
again for a load from any cycle to cycle 2. The feeders' crossing start
(cycle 0) starts no batch before alignment or in a flush. A missing one after
the first alignment leaves no slot with a count, since no hit was accepted
before it. The readers' marker (cycle 19) runs only in a batch, and the flush
clears the readers. The history and the matcher follow the readers. The
status counters read the count as a value. Inside the tile the crossing
strobe only times the take of a staged set. The new cases run each of these
across a load in every cycle of a crossing, at the first bc0 and out of place.

The tile's RTL did not change, and its layout is that of tile-route-3. The top
was rebuilt from synthesis with the change, with the scripts and settings of
top-route-11. No ECO script or metal patch was written for it.

.. list-table:: Flow figures at SS (setup) and FF (hold), and sign-off
   :header-rows: 1

   * - figure
     - top-route-11
     - top-route-12
   * - cells at synthesis (flow's report)
     - 45,051
     - 45,076
   * - setup on global route, after its repair
     - -31.9 ps
     - +26.0 ps
   * - overflow at the end of global route
     - 0
     - 0
   * - setup and hold, extracted, before the ECO's repair
     - +22.3 ps, -16.4 ps (FF, 118 ends)
     - +31.0 ps, -28.4 ps (SS, on the counter read path
       u_counters.read_data[31] to u_axi_regs.s_axi_rdata[31]; -20.4 ps at FF)
   * - ECO's repair
     - 981 hold buffers, 56 cells resized
     - 765 hold buffers, 35 cells resized; no setup end
   * - setup and hold after the ECO (flow)
     - +24.6 ps, +10.9 ps
     - +31.0 ps, +11.2 ps
   * - router violations
     - 0
     - 0
   * - sign-off setup at SS
     - +30.8 ps
     - +34.1 ps (u_tile5/stat_drop3[1] to u_tile_counters5.drop3[27])
   * - sign-off hold
     - +5.1 ps (FF)
     - +5.1 ps (FF, u_axi_regs.read_addr[9] to u_counters.address[9])
   * - cells at synthesis, sign-off's count
     - 45,033
     - 45,058
   * - power, whole block
     - 198.2 mW
     - 198.4 mW

Sign-off of the figure checks on top-route-12
(``--only design,bench,size,structure,placement,macros,grid,routing,power,corners,parasitics,slack,electrical,sdc,constrained,exceptions,goals --record``,
12 minutes at 8 jobs, after a tile run with ``--only power,lvs`` on the GDS
that make had streamed again) passed all 17:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 267 s
   PASS  power        4 of 4 items passed, 383 s
           note: each fit_tile counts with the 16.94 mW of its own run
   PASS  constrained  19 of 19 items passed, 699 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=45058 ... power_mw=198.39 period_ns=1 setup_slack_ns=0.034105 hold_slack_ns=0.005067 ...
   SIGNOFF PARTIAL spb (not signed off): 17 passed; not applicable: record; not run: lock, coverage, mutants, ...

A run of ``--only coverage,mutants`` on the same RTL passed both (74 s and
841 s at 6 jobs). Its draw differs from signoff-8's in one control mutant: the
bus's ``armed`` mutant that was 103 is gone, the others from 104 moved down one,
and 109 is a new one in the tile's segment queue (caught). The survivors are
2, 9 and 95 as before, the last proved equivalent by ``make
check-mutant-proof-spb``.

.. image:: pictures/spb_routed_12.png
   :width: 700

Not checked here: hold buffers, the flat timing and the other own checks,
which the whole sign-off runs.
