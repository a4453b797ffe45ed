Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 30 ps of setup uncertainty and 5% derates; until the clock
tree is built the clocks are ideal. Hold is at the slow corner with ideal
clocks until a fast-corner figure exists. Overflow is global-route overflow,
DRC the router's violation count. Each run's record is the file named in the
last column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - tile-synth-1
     - fit_tile
     - synthesis
     - -133 (estimate)
     -
     -
     -
     -
     - 42,970
     - 6,528
     - tile_synth_1.rst
   * - tile-synth-2
     - fit_tile
     - synthesis
     - +55 (estimate, 50 ps extra margin)
     -
     -
     -
     -
     - 45,728
     -
     - tile_synth_2.rst
   * - tile-place-1
     - fit_tile
     - placement and repair
     - +14.9
     - 0
     - +16.3
     - not run
     - not run
     - 46,811
     - 7,638
     - tile_place_1.rst
   * - top-fp-r90
     - spb
     - floorplan, route of SRAM nets
     -
     -
     -
     -
     - 1,243 to 1,675
     -
     -
     - top_floorplan.rst
   * - top-fp-channels
     - spb
     - trial placement and global route
     -
     -
     -
     - 1,292 at 52%, 5 at 46%
     - 0 (SRAM nets)
     - 43,689
     -
     - top_floorplan.rst
   * - top-place-1
     - spb
     - placement and repair
     - +56.6
     - 0
     - +30.0
     - not run
     - not run
     - 42,681 (synthesis)
     -
     - top_place_1.rst
   * - tile-route-1
     - fit_tile
     - GDS, timing and layout sign-off groups
     - +10.9
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 50,478
     - 8,116
     - tile_route_1.rst
   * - top-route-1
     - spb
     - global route (flow); detailed route (trial)
     - +38.1 (trial)
     - 0
     - +7.9 (FF, trial)
     - 1
     - 0 (trial)
     - 76,196 (trial)
     -
     - top_route_1.rst
   * - top-route-2
     - spb
     - GDS
     - +32.5
     - 0
     - +1.0 (FF)
     - 0
     - 0
     -
     -
     - top_route_2.rst
   * - flat-timing-1
     - spb with tiles
     - flat timing, both modes, SS and FF
     - +11.8
     - 0
     - -5.8 (SS)
     -
     -
     -
     -
     - flat_timing_1.rst
   * - tile-signoff-1
     - fit_tile
     - whole sign-off run (FAIL: mutants, record)
     - +24.4
     - 0
     - +7.2
     - 0
     - 0
     - 50,478
     - 8,116
     - tile_signoff_1.rst
   * - top-signoff-pass1
     - spb
     - timing and layout groups (FAIL: slack)
     - +36.4
     - 0
     - -0.23 (FF)
     - 0
     - 0
     - 74,365
     - 10,967
     - top_signoff_pass1.rst
   * - tile-route-2
     - fit_tile
     - GDS, after the clock gate split, at 1.113 width over height
     - +15.7
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 50,872
     - 8,125
     - tile_route_2.rst
   * - top-route-3
     - spb
     - GDS, ECO stage added (three global route overflows of 1 to 2 tracks first)
     - +8.7
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 78,809
     -
     - top_route_3.rst
   * - top-route-4
     - spb
     - GDS: channels 11.958 um, straps from the clock pins, chains balanced
     - +16.3
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 78,357
     -
     - top_route_4.rst
   * - tile-signoff-2
     - fit_tile
     - whole sign-off run: SIGNOFF PASS
     - +24.3
     - 0
     - +8.1
     - 0
     - 0
     - 50,872
     - 8,125
     - tile_signoff_2.rst
   * - flat-timing-2
     - spb with tiles
     - flat timing, both modes, SS and FF
     - +16.9
     - 0
     - +8.3 (FF)
     -
     -
     -
     -
     - flat_timing_2.rst
   * - top-signoff-1
     - spb
     - whole sign-off runs, stopped: equiv and rtl on the tiles' stitched scan inputs
     - +21.3
     - 0
     - +11.8
     - 0
     - 0
     - 78,339
     - 11,278
     - top_signoff_1.rst
   * - top-signoff-2
     - spb
     - whole sign-off run: SIGNOFF PASS
     - +21.3
     - 0
     - +11.8
     - 0
     - 0
     - 78,339
     - 11,278
     - top_signoff_2.rst
   * - own-checks-2
     - both
     - the project's measurements on the signed-off layouts
     - +16.9 (flat)
     -
     - +8.3 (flat, FF)
     -
     -
     -
     -
     - own_checks_2.rst
   * - top-hold-1
     - spb
     - hold buffers split by class; leaf-ordered chains tried to global route
     - +28.2 (trial, global route)
     -
     -
     -
     -
     - 17,239 hold buffers in 78,339
     -
     - top_hold_1.rst
   * - top-fp52-1
     - spb
     - 52% with the previous partition, two trials to global route
     -
     -
     -
     - 682 tracks (trial 1)
     -
     -
     -
     - top_fp52_1.rst
   * - tile-signoff-3
     - fit_tile
     - whole sign-off of the tile with the best segment per fitted crossing; rtl, goals and record failed, rtl mended
     - +27.5
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 54,839 (synthesis), 62,816 placed
     - 14,899.0 (die)
     - tile_signoff_3.rst
   * - top-route-5
     - spb
     - 52% with the new partition: nine attempts to a routed top, the last after the equivalence fault that signoff-3 found
     - +19.2 (flow)
     - 0
     - +13.3 (FF, flow)
     - 0
     - 0
     - 65,298 routed, 6,068 hold buffers
     - 143,619 (die)
     - top_route_5.rst
   * - top-route-6
     - spb
     - routed top with the hold buffers that repair had padded past its margin taken out again
     - +13.3 (flow)
     - 0
     - +13.1 (FF, flow)
     - 0
     - 0
     - 62,281 routed, 2,751 hold buffers
     - 143,619 (die)
     - top_route_6.rst
   * - signoff-4
     - both
     - make signoff from a clean checkout of 3643a91: tile SIGNOFF OPEN, top SIGNOFF OPEN, open only on the locked die areas (and levels at the top)
     - tile +27.5, top +12.8
     - 0
     - tile +7.8, top +12.4 (FF)
     - 0
     - 0
     - 54,839 and 45,159 (synthesis); 62,816 and 62,281 placed
     - 14,899.0 and 143,619 (die)
     - signoff_4.rst
   * - release-1.0
     - both
     - signoff run --release on the layouts of signoff-4: SIGNOFF FAIL on the open die areas alone
     - as signoff-4
     - 0
     - as signoff-4
     - 0
     - 0
     - as signoff-4
     - as signoff-4
     - release_1_0.rst
   * - tile-route-3
     - fit_tile
     - synthesis to GDS with the lanes' s5_signed_delta declared packed; register check without a retimed entry
     - +16.4 (flow), +23.6 (sign-off)
     - 0
     - +8.0 (FF, flow), +7.0 (sign-off)
     - 0
     - 0
     - 54,754 (synthesis)
     - 14,886.1 (die)
     - release_1_0_findings.rst
   * - top-route-7
     - spb
     - synthesis to GDS around tile-route-3, free area by the specification's definition, ECO hold padding taken out again
     - +11.6 (flow), +16.0 (sign-off)
     - 0
     - +10.1 (FF, flow), +7.3 (sign-off)
     - 0
     - 0
     - 60,940 routed, 1,747 hold buffers
     - 143,503 (die)
     - release_1_0_findings.rst
   * - signoff-5
     - both
     - release 1.0: recording runs, then make signoff under the release bars from a clean checkout of cd37f9a: tile SIGNOFF PASS (28 passed), top SIGNOFF PASS (30 passed); own checks all pass but flat timing (hold -1.3 ps)
     - tile +23.6, top +16.0
     - 0
     - tile +7.0, top +7.3 (FF)
     - 0
     - 0
     - 54,754 and 45,053 (synthesis); 63,071 and 60,940 routed
     - 14,886.1 and 143,503 (die)
     - signoff_5.rst
   * - top-route-8
     - spb
     - synthesis to GDS with 15 ps of port margin in the repair (core_clk inputs' hold, outputs' setup), around tile-route-3
     - +34.8 (flow), +38.8 (sign-off)
     - 0
     - +10.7 (FF, flow), +0.6 (sign-off, an axi_clk to core_clk crossing)
     - 0
     - 0
     - 45,053 (synthesis)
     - 143,503 (die)
     - flat_timing_3.rst
   * - flat-timing-3
     - both
     - flat timing of tile-route-3 in top-route-7 (before) and top-route-8 (after), parasitics read before the constraints
     - +13.1 before, +16.4 after
     - 0
     - -1.3 before (-1.6 with the new order), +8.0 after (FF)
     - 0
     - 0
     - 121,101 core_clk registers, 14,309 of them the top's
     -
     - flat_timing_3.rst
   * - signoff-6
     - both
     - release 1.0.1: one make signoff under the release bars from a clean checkout of d9eea34: tile SIGNOFF PASS (28 passed), top SIGNOFF PASS (30 passed), every own check PASS
     - tile +23.6, top +38.8
     - 0
     - tile +7.0, top +0.6 (FF)
     - 0
     - 0
     - 54,754 and 45,053 (synthesis); 63,071 and 60,950 routed
     - 14,886.1 and 143,503 (die)
     - signoff_6.rst
   * - top-route-9
     - spb
     - synthesis to GDS with the feeders' root gate open while the write FIFO's ring holds a word, around tile-route-3
     - -14.2 (flow)
     - -46.4 (flow)
     - +10.1 (FF, flow)
     - 0
     - 0
     - 45,396 (synthesis)
     - 143,503 (die)
     - top_route_10.rst
   * - top-route-10
     - spb
     - as top-route-9, with 25 ps of setup kept by the repair on global route
     - +18.1 (flow), +16.3 (sign-off)
     - 0
     - +11.3 (FF, flow), +4.9 (sign-off, an axi_clk to core_clk crossing)
     - 0
     - 0
     - 45,396 (synthesis), 60,330 routed, 1,531 hold buffers
     - 143,503 (die)
     - top_route_10.rst
   * - signoff-7
     - both
     - release 1.0.2: recording run of the top, then make signoff under the release bars from a clean checkout of a2dc718: tile SIGNOFF PASS (28 passed), top SIGNOFF PASS (30 passed), every own check PASS; flat clock arrival means on the same layouts
     - tile +23.6, top +16.3
     - 0
     - tile +7.0, top +4.9 (FF)
     - 0
     - 0
     - 54,754 and 45,396 (synthesis); 63,071 and 60,330 routed
     - 14,886.1 and 143,503 (die)
     - signoff_7.rst
   * - top-route-11
     - spb
     - the config bus forms each word from cycle 2; rebuilt from synthesis with top-route-10's scripts
     - +24.6 (flow), +30.8 (sign-off)
     - 0
     - +10.9 (FF, flow), +5.1 (sign-off, FF)
     - 0
     - 0
     - 45,051 (synthesis), 60,769 routed, 1,908 hold buffers (signoff-8)
     - 143,503 (die)
     - top_route_11.rst
   * - signoff-8
     - both
     - release 1.0.3: recording run of the top, then make signoff under the release bars from a clean checkout of d329285: tile SIGNOFF PASS (28 passed), top SIGNOFF PASS (30 passed), every own check PASS; flat clock arrival means on the same layouts
     - tile +23.6, top +30.8
     - 0
     - tile +7.0, top +5.1 (FF)
     - 0
     - 0
     - 54,754 and 45,033 (synthesis); 63,071 and 60,769 routed
     - 14,886.1 and 143,503 (die)
     - signoff_8.rst
   * - top-route-12
     - spb
     - the config bus sends word 0 only once the timer has shown cycle 0 since its last word; rebuilt from synthesis with top-route-11's scripts
     - +31.0 (flow), +34.1 (sign-off)
     - 0
     - +11.2 (FF, flow), +5.1 (sign-off, FF)
     - 0
     - 0
     - 45,076 (synthesis), 60,647 routed, 2,059 hold buffers (signoff-9)
     - 143,503 (die)
     - top_route_12.rst
   * - signoff-9
     - both
     - release 1.0.4: recording run of the top, then make signoff under the release bars from a clean checkout of d9df42b: tile SIGNOFF PASS (28 passed), top SIGNOFF PASS (30 passed), every own check PASS; flat clock arrival means on the same layouts
     - tile +23.6, top +34.1
     - 0
     - tile +7.0, top +5.1 (FF)
     - 0
     - 0
     - 54,754 and 45,058 (synthesis); 63,071 and 60,647 routed
     - 14,886.1 and 143,503 (die)
     - signoff_9.rst
