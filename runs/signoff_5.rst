signoff-5: release 1.0 from a clean checkout
============================================

A fresh clone of commit cd37f9a with an empty build folder. Its first
``make signoff`` rebuilt both levels from synthesis to GDS in 13 minutes
(8 threads) and stopped at ``check-power-sources``: the top's narrower
floorplan lays 810 feed points, and the sign-off configuration still held
807. The points were written in (commit cd37f9a) and pulled into the clone,
which left every built stage in place, since no stage reads the sign-off
configuration. The routed DEF, netlist and SPEF of both levels are byte for
byte those of the working build of tile-route-3 and top-route-7.

A release run compares its figures with ``runs/signoff.csv`` and cannot write
them itself, so the figures were renewed first by one run of each level with
``--only`` and ``--record`` over the checks that give them (design, bench,
size, structure, placement, macros, grid, routing, power, corners,
parasitics, slack, electrical, sdc, constrained, exceptions, goals; tile
16 minutes, top 24). Then ``make signoff SIGNOFF_CORES=10
SIGNOFF_ARGS=--release`` ran both whole sign-offs under the release bars.

Tile
----

The tile's release run took 30 minutes.

.. code-block:: text

   PASS  equiv        5 of 5 items passed, 305 s
   PASS  bench        14 of 14 items passed, 417 s
   PASS  coverage     3 of 3 items passed, 441 s
   PASS  lvs          7 of 7 items passed, 488 s
   PASS  slack        30 of 30 items passed, 683 s
   PASS  gatesim      22 of 22 items passed, 1323 s
   PASS  drc          3 of 3 items passed, 1356 s
           note: the deck ran on 36 of the die's 156 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1494 s
   PASS  ir           2 of 2 items passed, 1629 s
   PASS  rtl          6 of 6 items passed, 1804 s
           note: not a full proof: 823 of 40172 compare points rest on 20000 random cycles
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table:: Figures of the tile (report of this run)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func
     - SS +23.6 ps, TT +293.8 ps, FF +433.8 ps
   * - hold slack, func
     - SS +22.7 ps, TT +16.1 ps, FF +7.0 ps
   * - die, core
     - 124.416 x 119.648 um (14,886.1 um2, limit 14,900), core 14,359 um2
   * - cells
     - 54,754 at synthesis, 54,678 in the size check (buffers and ties aside)
   * - clock port skew, clock slew
     - 10.7 ps (SS), 43.3 ps (TT)
   * - static IR drop
     - VDD 0.32% (2.21 mV), VSS 0.30% (2.09 mV), limit 1%
   * - coverage, lines and branches
     - 98.4% and 95.3%
   * - mutants, all and control
     - 93.3% (28 of 30) and 95% (19 of 20); survivors 19, 23 and 99

Top
---

The top's release run took 94 minutes; the design-rule check ended last, at
5,621 s.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 227 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 419 s
   PASS  slack        36 of 36 items passed, 728 s
   PASS  gatesim      24 of 24 items passed, 1870 s
   PASS  rtl          7 of 7 items passed, 2198 s
           note: not a full proof: 193 of 47409 compare points rest on 20000 random cycles
   PASS  lvs          7 of 7 items passed, 2392 s
   PASS  ir           2 of 2 items passed, 2705 s
   PASS  mutants      2 of 2 items passed, 3322 s
   PASS  drc          3 of 3 items passed, 5621 s
           note: the deck ran on 292 of the die's 1458 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS spb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The recording run of the top had counted each tile's power as nothing, since
the power check takes a tile's figure from the tile's own run in
``build/signoff/fit_tile``, and the tile's recording run had written to
another folder; it recorded 63.0 mW. Once the tile's release run stood in
that folder, ``signoff run signoff/spb.toml --only power --record`` was run
again (13 minutes, beside the top's release run), and recorded 198.6 mW with
each tile at its 16.94 mW. It wrote ``runs/signoff.csv`` at 13:17, and the
release run's record check, at 13:19, compared its 21 figures with that file.
signoff-4's 199.8 mW was the same sum on the layouts before.

.. list-table:: Figures of the top (report of this run)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func
     - SS +16.0 ps, TT +158.0 ps, FF +221.4 ps
   * - hold slack, func
     - SS +26.9 ps, TT +16.5 ps, FF +7.3 ps
   * - die, core
     - 533.628 x 268.920 um (143,503 um2, limit 143,620); the report's core
       figure counts the band and the channels' mouths (16,713 um2)
   * - cells
     - 45,053 at synthesis, 45,042 in the size check (buffers and ties aside),
       60,940 routed with 1,747 hold buffers
   * - clock port skew, clock slew
     - core_clk 12.3 ps (SS), axi_clk 2.9 ps; 43.2 ps (TT)
   * - static IR drop at 810 feed points
     - VDD 0.62% (4.37 mV), VSS 0.64% (4.49 mV), limit 2%
   * - coverage, lines and branches
     - 99.4% and 97.6%
   * - mutants, all and control
     - 93.3% (28 of 30) and 95% (19 of 20); survivors 2, 9 and 94 (94 proved
       equivalent by the project's own proof)

Project checks
--------------

The own checks ran in the same checkout. ``make signoff`` started them beside
the top's sign-off, but at the flat timing check the machine's memory fell to
1.3 GB free with the sign-off's timing sessions still loaded, so that sub-make
was stopped there, after the checks below it had passed. The power check was
then started by its own command line (the one that ``make -n check-power``
prints), and the rest by ``make -k check-flat check-power-sources
check-power-sources-fails check-hold-split check-copy-guard-fails
check-mutant-proof-spb check-mutant-proofs-fails`` (23 minutes), both beside
the top's run. ``make signoff`` itself therefore ends with a failure status.

.. list-table::
   :header-rows: 1

   * - target
     - result line
   * - check-floorplan, check-floorplan-top
     - PASS fit_tile floorplan and scan check: 0 faults (twice); PASS spb
       floorplan and scan check: 0 faults (twice); top free area 14,794.2 um2,
       starting utilization 51.21%
   * - check-floorplan-fails, check-flow-fails
     - 10 passed, 0 failed; 4 passed, 0 failed
   * - tile-equiv, check-equiv-fails
     - the tile's synthesised, stitched and placed netlists EQUIVALENT to the
       RTL; the damaged netlist NOT-EQUIVALENT
   * - check-vt
     - PASS fit_tile SLVT share 11.6% of 63071 cells; PASS spb SLVT share 4.3%
       of 50478 cells (placed top)
   * - check-loop
     - PASS fit_tile best-segment loop at SS, FF: worst setup +47.1 ps, worst
       hold +8.6 ps
   * - check-scan-shift
     - PASS fit_tile: 2 chains, 13349 flop stages; PASS spb: 9 chains, 122261
       flop stages, every bit through (routed netlists)
   * - check-reset-x
     - PASS fit_tile: 733 cycles, 0 with an unknown output; PASS spb: 870
       cycles, 0 outputs unknown, 4 of 4 AXI responses
   * - check-flat
     - **FAIL** spb_top flat timing (func, shift at SS, FF, with SPEF): worst
       setup +13.1 ps, worst hold -1.3 ps; the loop in all eight tiles +47.1 ps
       setup at SS and +8.6 ps hold at FF
   * - check-power
     - PASS idle against full-load power: 11.9% of the block's standard-cell
       power from an unknown start, 12.0% from a known start (limit 15.0% for
       both; corner TT, SRAMs apart); 87 minutes
   * - check-power-sources, check-power-sources-fails
     - PASS power feed points: 810 points equal the floorplan's; 6 passed,
       0 failed
   * - check-hold-split
     - PASS hold buffers 1747 of 60940 cells (2.9%, limit 5%)
   * - check-copy-guard-fails
     - without the guard in rtl/dt_feeder.sv the resets test fails on the
       assertion, as it must
   * - check-mutant-proof-spb
     - mutant 94 (active-changed-high): equivalent; the register stuck at 0
       and mutant 22: different
   * - check-mutant-proofs-fails
     - the proof of caught tile mutant 11 finds a difference within 3 cycles

The flat timing miss is at FF in the functional mode, from the input port
``dt_data[11]`` to ``u_dt_feeder0.u_skid.skid_data[11]``. The constraints set
the stream ports' budgets at the mean clock arrival of core_clk's registers
(``at_mean_arrival``), and in the flat netlist that mean is taken over the
tiles' registers too: its reference register is
``u_tile0/g_lane[0].u_lane.g_class[1].best[101]``, clocked at 276.7 ps (FF,
early), against ``u_matcher.g_collector[7].data[25]`` at 289.9 ps in the top's
own timing. The path is the same (343.8 and 344.4 ps to the D pin), so the
budget is 13 ps tighter in the flat run, where the top's timing gives the end
+12.0 ps. Whether the flat check should hold the top's reference, as the
top's timing views do, or the port paths should carry more hold, is open.

Hand-off
--------

``make handoff`` in the working build, whose routed files are the same as this
run's, built the views of both levels (13 minutes):

.. code-block:: text

   fit_tile: clock to seg_valid at the first table entry: SS 448.6 ps, TT 319.7 ps, FF 244.5 ps
   PASS fit_tile hand-off views: 0 faults
   spb_top: clock to sp_valid at the first table entry: SS 755.2 ps, TT 555.3 ps, FF 442.0 ps
   PASS spb_top hand-off views: 0 faults

What was not checked or stays open
----------------------------------

- Flat timing fails on hold by 1.3 ps, as above.
- Mutation survivors without a test or a finished proof: tile 19, 23 and 99,
  and top 2 and 9 (argued unobservable in the findings record);
  ``make check-mutant-proofs`` fails.
- The tile's register check and the top's equivalence rest on random
  simulation for 823 of 40,172 and 193 of 47,409 compare points, and the
  design-rule deck ran on a sample of windows (tile 36 of 156, top 292 of
  1,458).
- The top bench's runs take 33.7 to 43.6 s together depending on the
  machine's load, against the bench check's aim of 40 s.
- The top's power figure counts each tile at its own run's figure and the
  SRAMs from their typical view: an estimate.
- The known-start power runs use one drawn state (seed 1).
- ``.ci/run`` was started on the final commit at the end of the session; its
  result is not part of this record.
