tile-synth-2: the former pipelined
==================================

Synthesis closes every path at the last moment, so its slack reads close to
zero. To see a margin, the tile was synthesized with 80 ps of setup
uncertainty instead of 30, and the slack at 30 ps is the reported figure plus
50 ps.

.. list-table::
   :header-rows: 1

   * - unit
     - cells before
     - slack before (ps)
     - cells after
     - slack after (ps)
   * - fit_tile
     - 43,157
     - -188
     - 45,728
     - +55
   * - candidate_former
     - 12,286
     - -257
     - 12,517
     - +53
   * - fit_lane
     - 8,186
     - +52
     - 8,183
     - +53
   * - hit_window
     - 3,830
     - +22
     - 3,829
     - +52

The former's issue decision now works from per-entry flags and is registered,
and the partner masks are registered before they are counted. Its latency rose
by two cycles, with the canonical order and the throughput unchanged. Two
faults were found by the port-level unit bench on the way: 4-hit and 3-hit
slopes used each other's VS constant, and the root clock gate stopped after an
empty crossing with an empty window, holding that batch's report back by about
50 cycles. Both are fixed.

Not checked here: timing after placement (tile-place-1).
