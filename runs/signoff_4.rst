signoff-4: make signoff from a clean checkout
=============================================

``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 3643a91 with an empty build folder. The project checks of the working
build ran beside the top's design-rule check. Both levels were rebuilt from synthesis to GDS
in about 15 minutes (8 threads). The routed DEF, netlist, SPEF and database
of both levels came out byte for byte equal to those of the working build of
top-route-6 (the GDS files differ only in their time stamps). The tile's run
took 24 minutes and the top's about 78, most of it in the design-rule check.

Tile
----

.. code-block:: text

   PASS  slack        30 of 30 items passed, 459 s
   PASS  drc          3 of 3 items passed, 1064 s
   PASS  mutants      2 of 2 items passed, 1161 s
   PASS  ir           2 of 2 items passed, 1274 s
   PASS  rtl          6 of 6 items passed, 1459 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 14899 (at most 12361) [open: ...]
   SIGNOFF OPEN fit_tile (not signed off): 26 passed; open: goals

Every check passed but the locked die area, which is on ``signoff/pending``.
The figures equal those of tile-signoff-3: setup +27.5 ps at SS, hold +7.8 ps
at FF, 54,839 cells at synthesis, 62,816 placed, die 124.524 x 119.648 um
(14,899.0 um2), core 122.364 x 117.450 um (14,371.7 um2). Mutants 86.7% of all
and 85% of control: the clean checkout predates the tile's window and restart
runs (commit 773fb5b), which raise them to 90% and 90%.

Top
---

.. code-block:: text

   PASS  bench        16 of 16 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 330 s
   PASS  slack        36 of 36 items passed, 530 s
   PASS  gatesim      24 of 24 items passed, 1094 s
   PASS  routing      6 of 6 items passed, 1220 s
   PASS  rtl          7 of 7 items passed, 1523 s
           note: not a full proof: 96 of 47409 compare points rest on 20000 random cycles (...)
   PASS  ir           2 of 2 items passed, 1701 s
   PASS  lvs          7 of 7 items passed, 1754 s
   PASS  mutants      2 of 2 items passed, 1819 s
   PASS  drc          3 of 3 items passed, 4618 s
           note: the deck ran on 292 of the die's 1458 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
           fail fit_tile: build/signoff/fit_tile/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 1.4362e+05 (at most 1.213e+05) [open: ...]
   SIGNOFF OPEN spb (not signed off): 27 passed; open: levels, goals

The top is open on its own locked die area and on the tile's, which leaves
the levels check open. The failure of the levels check in signoff-3 (no tile
run in the same build) is gone.

.. list-table:: Figures of the top (report of this run)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func
     - SS +12.8 ps, TT +148.0 ps, FF +211.5 ps
   * - hold slack, func
     - SS +39.9 ps, TT +24.0 ps, FF +12.4 ps
   * - die, core
     - 534.060 x 268.920 um (143,619 um2); the report's core figure counts the
       band alone (534.060 x 31.320 um)
   * - cells
     - 45,159 at synthesis (15,469 registers), 62,281 placed, 483,468 with the
       eight tiles
   * - clock arrival at the registers, mean
     - core_clk SS 484.9, TT 364.0, FF 296.5 ps; axi_clk SS 498.3, TT 352.3,
       FF 269.0 ps
   * - clock skew, port skew, clock slew
     - 36.6 ps, 12.4 ps, 43.3 ps
   * - static IR drop at 807 feed points
     - VDD 0.63% (4.38 mV), VSS 0.65% (4.57 mV), limit 2%
   * - router and deck violations
     - 0 and 0
   * - mutants, all and control
     - 90% and 90% (the top's control figure is 95% with the held AXI read of
       commit 773fb5b)

Project checks
--------------

The clean checkout's ``make -k own-checks`` ran the floorplan, VT share,
loop, scan shift (on the stitched netlists, as that commit's Makefile had it),
reset and flat timing checks, which all passed, and was stopped when it
reached the power measurement, to leave the machine to the release runs. The
working build, whose layouts are the same files, ran the whole list (commit
773fb5b's Makefile), and the scan shift was run again on the routed netlists
(commit 233aec9):

.. list-table::
   :header-rows: 1

   * - target
     - result line
   * - check-floorplan, check-floorplan-top
     - PASS fit_tile floorplan and scan check: 0 faults (twice); PASS spb
       floorplan and scan check: 0 faults (after scan stitching and routed)
   * - check-vt
     - PASS fit_tile SLVT share 12.1% of 62816 cells; PASS spb SLVT share 4.9%
       of 50514 cells (placed top)
   * - check-loop
     - PASS fit_tile best-segment loop at SS, FF: worst setup +37.4 ps, worst
       hold +7.9 ps
   * - check-scan-shift
     - PASS fit_tile: 2 chains, 13349 flop stages; PASS spb: 9 chains, 122261
       flop stages, every bit through (stitched and routed netlists)
   * - check-reset-x
     - PASS fit_tile: 733 cycles, 0 with an unknown output; PASS spb: 870
       cycles, 0 outputs unknown, 4 of 4 AXI responses
   * - check-flat
     - PASS spb_top flat timing (func, shift at SS, FF, with SPEF): worst setup
       +13.9 ps, worst hold +7.6 ps; the loop in all eight tiles +37.4 ps setup
       at SS and +7.9 ps hold at FF, as on the tile alone
   * - check-hold-split
     - PASS hold buffers 2751 of 62281 cells (4.4%, limit 5%)
   * - check-power
     - PASS idle against full-load power: 12.0% of the block's standard-cell
       power (limit 15.0%; corner TT, SRAMs apart); both netlist runs warned of
       the reset-output checks (four-state pessimism, see the measurements
       document)
   * - check-power-sources
     - PASS power feed points: 807 points equal the floorplan's
   * - tile-equiv, check-equiv-fails
     - the tile's synthesised, stitched and placed netlists EQUIVALENT to the
       RTL; a netlist with one AND gate made an OR found NOT-EQUIVALENT
   * - check-copy-guard-fails
     - without the guard in rtl/dt_feeder.sv the resets test fails on the
       assertion
   * - check-floorplan-fails, check-flow-fails, check-power-sources-fails
     - 10, 4 and 6 damaged inputs failed, none passed

What was not checked or stays open
----------------------------------

- The locked die areas of both levels (pending, with their figures).
- The equivalence check of the top rests on random simulation for 96 of its
  47,409 compare points, and the design-rule deck ran on a sample of 292 of
  the top's 1,458 windows, as the sign-off command draws them.
- The routed top's reset-output mismatches in four-state netlist runs are
  simulation pessimism (see Power windows in the measurements document).
- Mutation survivors without a catching test: tile 9, 19, 23, 99, 101; top 2,
  9, 11, 94. Tile 19, 23, 99 and top 9, 94 were argued unobservable at the
  ports (not proved); tile 9 is a one-cycle shift of a crossing's start that
  the specification does not time; tile 101 and top 2 need a configuration
  take in the cycle a marker changes bank, which no bench case reaches; top
  11 needs a link stall of about 25,000 cycles, beyond the bench's budget.
