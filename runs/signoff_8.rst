signoff-8: release 1.0.3 from a clean checkout
==============================================

Release 1.0.3 differs from release 1.0.2 in the config bus and in the top's
layout. The bus forms each word in cycles 2 to 19 of a crossing, the cycle at
which every load of the timer's count resumes, so that the first bc0 after a
core reset no longer sends a wrong product word; the top was rebuilt from
synthesis with the change (top-route-11, ``runs/top_route_11.rst``). The
tile's RTL did not change, and its routed DEF is byte for byte that of
tile-route-3.

The top's figures were recorded first on the working build, whose routed
files are the same as this run's (the top's and the tile's final DEFs have
the same SHA-256 in both builds): a tile run with ``--only power,lvs``, and
then ``signoff run signoff/spb.toml --only
design,bench,size,structure,placement,macros,grid,routing,power,corners,parasitics,slack,electrical,sdc,constrained,exceptions,goals
--record`` (12 minutes, 17 passed). The tile's figures did not move and were
not recorded again.

This record is of ``make signoff SIGNOFF_CORES=10 SIGNOFF_ARGS=--release`` in
a clean clone of d329285 with build/ empty, started at 12:45. It ended with
status 0 after 1 hour 27 minutes 45 seconds.

Tile
----

The tile's release run took 861 s, at a peak of 22.6 GB.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 208 s
   PASS  bench        14 of 14 items passed, 477 s
   PASS  gatesim      22 of 22 items passed, 585 s
   PASS  drc          3 of 3 items passed, 602 s
           note: the deck ran on 36 of the die's 156 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 692 s
   PASS  ir           2 of 2 items passed, 776 s
   PASS  rtl          6 of 6 items passed, 852 s
           note: not a full proof: 823 of 40172 compare points rest on 20000 random cycles
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures are those of signoff-7: setup +23.6 ps at SS, hold +7.0 ps at FF,
IR drop 0.32% (VDD) and 0.30% (VSS), coverage 98.4% and 95.3%, mutants 93.3%
and 95% with survivors 19, 23 and 99, 54,754 cells at synthesis and 63,071
placed.

Top
---

The top's release run took 2,427 s, at a peak of 26.8 GB; the design-rule
check ended last, at 2,414 s.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 171 s
   PASS  bench        16 of 16 items passed, 185 s
   PASS  slack        36 of 36 items passed, 246 s
   PASS  rtl          7 of 7 items passed, 623 s
           note: not a full proof: 96 of 47409 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 672 s
           note: each fit_tile counts with the 16.94 mW of its own run
   PASS  clocks       16 of 16 items passed, 701 s
   PASS  lvs          7 of 7 items passed, 708 s
   PASS  gatesim      24 of 24 items passed, 818 s
   PASS  ir           2 of 2 items passed, 864 s
   PASS  mutants      2 of 2 items passed, 1746 s
           note: survivor 2 (all): rtl/fit_tile.sv:237: 'slot_end_bank != set_bank' inverted, in the logic of u_tile5.spare_free
           note: survivor 9 (all): rtl/dt_reader.sv:34: bit 0 of a constant inverted in 'if (!rst_n || flush) begin', in the logic of u_dt_reader2.batch_open
           note: survivor 95 (control): rtl/axi_regs.sv:202: u_axi_regs.active_changed stuck at 1
   PASS  drc          3 of 3 items passed, 2414 s
           note: the deck ran on 292 of the die's 1458 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS spb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Figures of the top, release 1.0.2 and release 1.0.3
   :header-rows: 1

   * - figure
     - signoff-7 (top-route-10)
     - signoff-8 (top-route-11)
   * - setup slack, func, SS / TT / FF
     - +16.3 / +156.6 / +214.0 ps
     - +30.8 / +162.2 / +217.8 ps
   * - hold slack, func, SS / TT / FF
     - +15.3 / +17.1 / +4.9 ps
     - +29.9 / +17.9 / +5.1 ps
   * - cells, synthesis and placed
     - 45,396 and 60,330
     - 45,033 and 60,769
   * - clock port skew (core_clk, SS), clock slew (TT)
     - 18.8 ps, 47.2 ps
     - 12.7 ps, 47.5 ps
   * - clock skew, sign-off's figure
     - 40.1 ps
     - 37.8 ps
   * - static IR drop, VDD and VSS, 810 feed points
     - 0.62% and 0.64%
     - 0.62% and 0.64%
   * - power, whole block at the sign-off corner
     - 198.5 mW
     - 198.2 mW
   * - coverage, lines and branches
     - 99.4% and 97.6%
     - 99.4% and 97.6%
   * - mutants, all and control
     - 93.3% and 95%; survivors 2, 9 and 94
     - 93.3% and 95%; survivors 2, 9 and 95

The worst setup end, +30.8 ps at SS, runs from tile 6's statistics into its
counters' 32-bit accumulator (``u_tile_counters6.drop4[22]``). The worst
hold, +5.1 ps at FF, is a scan input in the func mode,
``u_dt_feeder7.u_skid.out_data[20]`` to the scan input of
``u_tile_counters2.hypotheses[18]``. The control draw now holds a config bus
mutant, so the axi_regs mutant that the earlier draw numbered 94 is 95 here;
it is the same change, and ``make check-mutant-proof-spb`` proves it
equivalent. That check's log still printed it as mutant 94 in this run,
since its label was changed after the clean checkout was taken.

Project checks
--------------

``make signoff`` ran the own checks one after the other, beside the top's
sign-off, to the end (``build/scripts/own_checks.log``):

.. list-table::
   :header-rows: 1

   * - target
     - result line
   * - check-floorplan, check-floorplan-top
     - PASS fit_tile floorplan and scan check: 0 faults (twice); PASS spb
       floorplan and scan check: 0 faults (twice); channels 11.952 and
       12.000 um
   * - check-floorplan-fails, check-flow-fails
     - 10 passed, 0 failed; 4 passed, 0 failed
   * - tile-equiv, check-equiv-fails
     - the tile's synthesised, stitched and placed netlists EQUIVALENT to the
       RTL; the damaged netlist NOT-EQUIVALENT
   * - check-vt
     - PASS fit_tile SLVT share 11.6% of 63071 cells; PASS spb SLVT share 4.5%
       of 50374 cells (placed top)
   * - check-loop
     - PASS fit_tile best-segment loop at SS, FF: worst setup +47.1 ps, worst
       hold +8.6 ps
   * - check-scan-shift
     - PASS fit_tile: 2 chains, 13349 flop stages; PASS spb: 9 chains, 122261
       flop stages, every bit through (routed netlists)
   * - check-reset-x
     - PASS fit_tile: 733 cycles, 0 with an unknown output; PASS spb: 870
       cycles, 0 outputs unknown, 4 of 4 AXI responses, dt_ready from cycle
       271
   * - check-flat
     - PASS spb_top flat timing (func, shift at SS, FF, with SPEF): worst
       setup +16.4 ps (inside tile 0), worst hold +8.0 ps (inside tile 7);
       port paths at least +57.4 ps of setup and +15.2 ps of hold
   * - check-power
     - PASS idle against full-load power: 11.7% of the block's standard-cell
       power from an unknown start, 11.8% from a known start (limit 15.0% for
       both; corner TT, SRAMs apart); 160.540 and 18.783 mW, clock tree 43.019
       and 9.764 mW; one tile 9.8%
   * - check-power-sources, check-power-sources-fails
     - PASS power feed points: 810 points equal the floorplan's; 6 passed,
       0 failed
   * - check-hold-split
     - PASS hold buffers 1908 of 60769 cells (3.1%, limit 5%): scan 619,
       input ports 610, SRAM pins 427, core_clk paths from a tile 101,
       crossings 91, other core_clk 60
   * - check-copy-guard-fails
     - without the guard in rtl/dt_feeder.sv the resets test fails on the
       assertion, as it must
   * - check-mutant-proof-spb
     - the axi_regs mutant active-changed-high (95 in this draw; the log
       reads 94): equivalent; the register stuck at 0 and mutant 22:
       different
   * - check-mutant-proofs-fails
     - PASS self-test: the proof finds tile mutant 11 differ; unit mutant 1
       differs at the candidate former's ports and unit mutant 11 at the
       tile's ports, both after a 16-cycle reset

No own check failed. The log's only FAIL lines are those that the self-tests
of the feed-point check expect, each on a line that begins with ``ok``.

.. list-table:: Parts of the run (``build/scripts/parts.txt``)
   :header-rows: 1

   * - part
     - seconds
     - peak, GB
     - lowest free, GB
   * - tile-layout (synthesis to GDS and views)
     - 130
     - 1.5
     - 45.2
   * - top-layout (synthesis to GDS)
     - 217
     - 2.3
     - 44.3
   * - signoff-fit_tile
     - 861
     - 22.6
     - 23.8
   * - signoff-spb, beside the own checks
     - 2,427
     - 26.8
     - 6.4
   * - check-flat
     - 1,198
     - 18.4
     - 6.5
   * - check-power
     - 2,220
     - 18.2
     - 19.6
   * - check-mutant-proofs-fails
     - 415
     - 3.1
     - 33.7
   * - the other own checks
     - 2 to 64 each
     - 2.9 at most
     - 21.3 at least

After the run, ``make handoff`` in the same clone gave PASS for both levels'
views (``build/handoff/checks.txt``): clock to sp_valid at the first table
entry 707.3 ps (SS), 527.0 ps (TT) and 424.3 ps (FF), and ``make
handover-table`` wrote ``doc/handover.rst`` from this run's outputs.

Clock arrival in flat timing
----------------------------

The means were taken on the working build, whose routed files are the same
as this run's, with ``make check-flat FLAT_LEVELS=--levels`` in the func mode
alone (one session at a time), and not in this run:

.. code-block:: text

   levels SS core_clk top registers 14309 mean_ps 498.2 spread_ps 6.7
   levels SS core_clk all registers 121101 mean_ps 488.1 spread_ps 6.6
   levels SS core_clk u_tile1 registers 13349 mean_ps 482.7 spread_ps 4.0
   levels SS core_clk u_tile2 registers 13349 mean_ps 492.0 spread_ps 4.0
   levels FF core_clk top registers 14309 mean_ps 300.0 spread_ps 4.0
   levels FF core_clk all registers 121101 mean_ps 295.7 spread_ps 4.0

The whole block's reference now lies 10.1 ps earlier than the top's at SS and
4.3 ps earlier at FF, where top-route-10 had 2.5 ps earlier and 2.2 ps later.
The 15 ps port margin exceeds the difference at both corners, and flat timing
passes every port path by at least 15.2 ps of hold. The tiles' clock pins are
some 30 ps (SS) and 25 ps (FF) earlier than top-route-10's, and the tiles'
means now lie within 9.3 ps of each other at SS.

``.ci/run`` passed on commit 1bee8f4 in a fresh clone with an empty HOME, in
23 minutes 49 seconds.

What was not checked or stays open
----------------------------------

- ``make check-mutant-proofs`` fails and stands in ``signoff/pending``; it
  is not part of ``make signoff``. The tile's survivors are unchanged.
- The bench's first_bc0 cases place the bc0 by the timer leaving reset three
  edges after the pin; if that latency changes, the cases land in other
  cycles of the pass and may no longer hold a product word in hand.
- The mend rests on every load of the timer's count resuming it at cycle 2;
  nothing but the bench checks that the two stay together.
- The tile's register check and the top's equivalence rest partly on random
  simulation (823 of 40,172 and 96 of 47,409 compare points), and the
  design-rule check ran on a sample of windows.
