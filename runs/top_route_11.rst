top-route-11: the config bus at the first bc0
=============================================

The config bus loaded its serial multiplier in cycle 0 of a crossing, stepped
it while the timer's count was at most 17 and sent the word in cycle 20. The
first bc0 after a core reset loads the count to cycle 2 with no flush, so a
load while a product word (words 3 to 8) was in hand gave the multiplier too
many or too few steps, and the word went out wrong in a pass that counted as
whole. The bench run ``resets,first_bc0`` plays the case from the pins: every
register at its default, bc0 high at edge 88 after the release of core_rst_n
(the count at cycle 10 of crossing 3, word 3 in hand), and four DT hits of
crossing 2 on stream 0 at edges 241 to 247. On the RTL of release 1.0.2 it
gave:

.. code-block:: text

   MISMATCH first bc0 at edge 88, word 3 in hand: tile 0 sent 1 superprimitives, expected one, 0x100006746ce00047
     first bc0 at edge 88, word 3 in hand: tile 0 seen at crossing 762: fitted 2, sl=0 t=71 pos=26 slope=826 chi2=0 four=1 ...
   first bc0 in cycle 0 of the crossing of word 3, pass 1: 4 errors
   ...
   first bc0 in cycle 0 of the crossing of word 8, pass 2: 14 errors
   BENCH FAIL 156 errors

Each of its twelve other cases, a first bc0 in the crossing of each of words
3 to 8 of the first and of the second pass, failed too. The bus now loads the
multiplier in cycle 2, the cycle at which every load of the count resumes,
steps it in cycles 3 to 19 and still sends in cycle 20, so the word in hand at
a load is formed again from its start. With the change the run passes, and a
probe of the bus's output in that run saw every product word sent with its
right value (VP(4) 11183, VP(12) 3727, VP(28) 1597, VS(4) 55057, VS(20) 11011,
VS(28) 7865, 999 words in all). The other eleven runs pass.

The other sequences that the timer's count steps or times were read for the
same hazard, at both levels. The tiles' crossing strobe (count at 0) only
times the take of a set already staged whole. The feeders' crossing start
clears a slot count and samples a batch, but the feeders accept nothing and
start no batch before the timer is aligned, and their copy of the aligned
flag follows the load. The readers, the cluster history and the matcher run
only from batch starts, the status counters read the count as a value, and
the tile's window, former, lanes and queue run from batches, not from the
count. None of them runs across the first alignment, so only the bus changed.
This was decided by reading the RTL; no probe was run for these units.

The bus also no longer loses a word slot when a load comes in cycles 21 to 24,
after the word was sent and before the next cycle 0: it arms at cycle 2, which
the load brings. The bench's workload run therefore has its feeders ready a
crossing sooner, and its full-load and idle windows start 25 ns earlier
(``bench_full_start_ns`` 1,555 against 1,580).

The tile's RTL did not change and its layout is that of tile-route-3. The top
was rebuilt from synthesis with the change; its scripts and settings are those
of top-route-10.

.. list-table:: Flow figures at SS (setup) and FF (hold), and sign-off
   :header-rows: 1

   * - figure
     - top-route-10
     - top-route-11
   * - cells at synthesis (flow's report)
     - 45,396
     - 45,051
   * - setup on global route, after its repair
     - +25.7 ps
     - -31.9 ps (20 ends; dt_valid[5] to the enable of u_dt_feeder5's root gate)
   * - overflow at the end of global route
     - 0
     - 0
   * - setup and hold, extracted, before the ECO's repair
     - +8.2 ps, not kept
     - +22.3 ps, -16.4 ps (FF, 118 ends)
   * - ECO's repair
     - not kept
     - 981 hold buffers, 56 cells resized
   * - setup and hold after the ECO (flow)
     - +18.1 ps, +11.3 ps
     - +24.6 ps, +10.9 ps
   * - router violations
     - 0
     - 0
   * - sign-off setup at SS
     - +16.3 ps (u_tile5 to u_tile_counters5.drop4[22])
     - +30.8 ps (u_tile6/stat_drop4[0] to u_tile_counters6.drop4[22])
   * - sign-off hold
     - +4.9 ps (FF)
     - +5.1 ps (FF, u_dt_feeder7.u_skid.out_data[20] to the scan input of
       u_tile_counters2.hypotheses[18])
   * - cells placed, sign-off's count
     - 60,330
     - 60,769
   * - power, whole block
     - 198.5 mW
     - 198.2 mW

The ports' paths into the feeders' root gate enables, which take dt_valid,
were the ends that the repair on global route left at -31.9 ps. Sign-off
times the same path from dt_valid[5] at +50.7 ps at SS, with the routed
wires, so the estimate on global route was about 80 ps worse than extraction
on it. The ECO stage found no setup end to repair.

Sign-off of the figure checks on top-route-11
(``--only design,bench,size,structure,placement,macros,grid,routing,power,corners,parasitics,slack,electrical,sdc,constrained,exceptions,goals --record``,
12 minutes, after a tile run with ``--only power,lvs`` whose report names the
tile's GDS) passed all 17 and recorded setup +30.8 ps, hold +5.1 ps and
198.2 mW (16.94 mW a tile). The first such run read a tile report older than
the tile's GDS, which make had streamed again, counted no tile power and gave
62.7 mW; it was not kept.

.. image:: pictures/spb_routed_11.png
   :width: 700

Not checked here: hold buffers, the flat timing and the other own checks,
which the whole sign-off runs.
