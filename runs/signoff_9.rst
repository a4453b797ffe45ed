signoff-9: release 1.0.4 from a clean checkout
==============================================

Release 1.0.4 differs from release 1.0.3 in the config bus and in the top's
layout. The bus sends word 0 of a pass only once the timer's count has shown
cycle 0 since its last word, so that every tile takes each pass that the bus
counts as whole, also when a load of the count skips cycle 0. The top was
rebuilt from synthesis with the change (top-route-12,
``runs/top_route_12.rst``). The tile's RTL did not change, and its routed DEF
is byte for byte that of tile-route-3.

The top's figures were recorded first on the working build, whose routed
files are the same as this run's (the top's and the tile's final DEFs have
the same SHA-256 in both builds): a tile run with ``--only power,lvs``, and
then ``signoff run signoff/spb.toml --only
design,bench,size,structure,placement,macros,grid,routing,power,corners,parasitics,slack,electrical,sdc,constrained,exceptions,goals
--record`` (12 minutes at 8 jobs, 17 passed). The tile's figures did not move
and were not recorded again.

This record is of ``make signoff SIGNOFF_CORES=10 SIGNOFF_ARGS=--release`` in
a clean clone of d9df42b with build/ empty, started at 16:20. It ended with
status 0 after 1 hour 24 minutes.

Tile
----

The tile's release run took 580 s, at a peak of 18.7 GB.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 174 s
   PASS  bench        14 of 14 items passed, 227 s
   PASS  gatesim      22 of 22 items passed, 453 s
   PASS  rtl          6 of 6 items passed, 475 s
           note: not a full proof: 823 of 40172 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 488 s
           note: the deck ran on 36 of the die's 156 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 508 s
   PASS  mutants      2 of 2 items passed, 568 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures are those of signoff-8: setup +23.6 ps at SS, hold +7.0 ps at FF,
IR drop 0.32% (VDD) and 0.30% (VSS), coverage 98.4% and 95.3%, mutants 93.3%
and 95% with survivors 19, 23 and 99, 54,754 cells at synthesis and 63,071
placed.

Top
---

The top's release run took 2,481 s, at a peak of 26.0 GB; the design-rule
check ended last, at 2,471 s.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 100 s
   PASS  slack        36 of 36 items passed, 231 s
   PASS  bench        16 of 16 items passed, 432 s
   PASS  power        4 of 4 items passed, 599 s
           note: each fit_tile counts with the 16.94 mW of its own run
   PASS  rtl          7 of 7 items passed, 662 s
           note: not a full proof: 97 of 47412 compare points rest on 20000 random cycles
   PASS  lvs          7 of 7 items passed, 780 s
   PASS  clocks       16 of 16 items passed, 787 s
   PASS  ir           2 of 2 items passed, 802 s
   PASS  gatesim      24 of 24 items passed, 878 s
   PASS  mutants      2 of 2 items passed, 1861 s
           note: survivor 2 (all): rtl/fit_tile.sv:237: 'slot_end_bank != set_bank' inverted, in the logic of u_tile5.spare_free
           note: survivor 9 (all): rtl/dt_reader.sv:34: bit 0 of a constant inverted in 'if (!rst_n || flush) begin', in the logic of u_dt_reader2.batch_open
           note: survivor 95 (control): rtl/axi_regs.sv:202: u_axi_regs.active_changed stuck at 1
   PASS  drc          3 of 3 items passed, 2471 s
           note: the deck ran on 292 of the die's 1458 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS spb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Figures of the top, release 1.0.3 and release 1.0.4
   :header-rows: 1

   * - figure
     - signoff-8 (top-route-11)
     - signoff-9 (top-route-12)
   * - setup slack, func, SS / TT / FF
     - +30.8 / +162.2 / +217.8 ps
     - +34.1 / +167.8 / +223.2 ps
   * - hold slack, func, SS / TT / FF
     - +29.9 / +17.9 / +5.1 ps
     - +32.6 / +20.2 / +5.1 ps
   * - cells, synthesis and placed
     - 45,033 and 60,769
     - 45,058 and 60,647
   * - clock port skew (core_clk, SS), clock slew (TT)
     - 12.7 ps, 47.5 ps
     - 18.4 ps, 41.9 ps
   * - clock skew, sign-off's figure
     - 37.8 ps
     - 35.7 ps
   * - static IR drop, VDD and VSS, 810 feed points
     - 0.62% and 0.64%
     - 0.62% and 0.64%
   * - power, whole block at the sign-off corner
     - 198.2 mW
     - 198.4 mW
   * - coverage, lines and branches
     - 99.4% and 97.6%
     - 99.4% and 97.7%
   * - mutants, all and control
     - 93.3% and 95%; survivors 2, 9 and 95
     - 93.3% and 95%; survivors 2, 9 and 95

The worst setup end, +34.1 ps at SS, runs from tile 5's statistics into its
counters' accumulator (``u_tile5/stat_drop3[1]`` to
``u_tile_counters5.drop3[27]``). The worst hold, +5.1 ps at FF, is the AXI
side's counter address into the core side's copy
(``u_axi_regs.read_addr[9]`` to ``u_counters.address[9]``). The mutant draw
differs from signoff-8's in one control mutant (the bus's ``armed`` mutant
103 is gone, and 109 is a caught mutant of the tile's segment queue); 95 is
the same ``active_changed`` mutant, and ``make check-mutant-proof-spb``
proves it equivalent.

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
     - PASS fit_tile SLVT share 11.6% of 63071 cells; PASS spb SLVT share 4.2%
       of 50293 cells (placed top)
   * - check-loop
     - PASS fit_tile best-segment loop at SS, FF: worst setup +47.1 ps, worst
       hold +8.6 ps
   * - check-scan-shift
     - PASS fit_tile: 2 chains, 13349 flop stages; PASS spb: 9 chains, 122262
       flop stages, every bit through (routed netlists)
   * - check-reset-x
     - PASS fit_tile: 733 cycles, 0 with an unknown output; PASS spb: 870
       cycles, 0 outputs unknown, 4 of 4 AXI responses, dt_ready from cycle
       271
   * - check-flat
     - PASS spb_top flat timing (func, shift at SS, FF, with SPEF): worst
       setup +16.4 ps (inside tile 1), worst hold +8.0 ps (inside tile 4);
       port paths at least +53.2 ps of setup and +16.1 ps of hold
   * - check-power
     - PASS idle against full-load power: 11.8% of the block's standard-cell
       power from an unknown start, 11.9% from a known start (limit 15.0% for
       both; corner TT, SRAMs apart); 160.800 and 18.960 mW, clock tree
       43.300 and 9.986 mW; one tile 9.8%
   * - check-power-sources, check-power-sources-fails
     - PASS power feed points: 810 points equal the floorplan's; 6 passed,
       0 failed
   * - check-hold-split
     - PASS hold buffers 2059 of 60647 cells (3.4%, limit 5%): input ports
       783, scan 612, SRAM pins 427, other core_clk 138, crossings 90,
       core_clk paths from a tile 6, scan enable 3
   * - check-copy-guard-fails
     - without the guard in rtl/dt_feeder.sv the resets test fails on the
       assertion, as it must
   * - check-mutant-proof-spb
     - mutant 95 (active-changed-high): equivalent; the register stuck at 0
       and mutant 22: different
   * - check-mutant-proofs-fails
     - PASS self-test: the proof finds tile mutant 11 differ; unit mutant 1
       differs at the candidate former's ports and unit mutant 11 at the
       tile's ports, both after a 16-cycle reset

No own check failed. The log's only FAIL lines are those that the self-tests
of the feed-point check expect, each on a line that begins with ``ok``.

Against signoff-8 the block's idle standard-cell power rose by 0.18 mW to
18.96 mW (its clock tree by 0.22 mW) and full load by 0.26 mW to 160.80 mW, in
the same windows (1,556 to 2,306 ns and 4,892 to 7,392 ns).

.. list-table:: Parts of the run (``build/scripts/parts.txt``)
   :header-rows: 1

   * - part
     - seconds
     - peak, GB
     - lowest free, GB
   * - tile-layout (synthesis to GDS and views)
     - 96
     - 1.5
     - 45.1
   * - top-layout (synthesis to GDS)
     - 194
     - 2.3
     - 44.4
   * - signoff-fit_tile
     - 580
     - 18.7
     - 27.6
   * - signoff-spb, beside the own checks
     - 2,481
     - 26.0
     - 4.7
   * - check-flat
     - 1,312
     - 18.4
     - 4.7
   * - check-power
     - 2,160
     - 18.2
     - 19.5
   * - check-mutant-proofs-fails
     - 413
     - 3.1
     - 33.7
   * - the other own checks
     - 2 to 70 each
     - 2.8 at most
     - 21.2 at least

After the run, ``make handoff`` in the same clone gave PASS for both levels'
views (``build/handoff/checks.txt``): clock to sp_valid at the first table
entry 681.4 ps (SS), 504.1 ps (TT) and 401.8 ps (FF), and ``make
handover-table`` wrote ``doc/handover.rst`` from this run's outputs.

Clock arrival in flat timing
----------------------------

The means were taken on the working build, whose routed files are the same
as this run's, with ``make check-flat FLAT_LEVELS=--levels`` in the func mode
alone (one session at a time), and not in this run:

.. code-block:: text

   levels SS core_clk top: 14310 registers, mean 497.1 ps, spread 5.3 ps
   levels SS core_clk all: 121102 registers, mean 490.9 ps, spread 5.3 ps
   levels SS core_clk u_tile6: 13349 registers, mean 486.8 ps, spread 4.0 ps
   levels SS core_clk u_tile5: 13349 registers, mean 492.9 ps, spread 4.0 ps
   levels FF core_clk top: 14310 registers, mean 297.2 ps, spread 5.4 ps
   levels FF core_clk all: 121102 registers, mean 295.5 ps, spread 4.5 ps
   PASS spb_top flat timing (func at SS, FF, with SPEF): worst setup +16.4 ps, worst hold +8.0 ps

The whole block's reference lies 6.2 ps earlier than the top's at SS and 1.7
ps earlier at FF, where top-route-11 had 10.1 ps and 4.3 ps. The 15 ps port
margin exceeds the difference at both corners, and flat timing passes every
port path by at least 16.1 ps of hold.

``.ci/run`` passed on commit 2e7dafa in a fresh clone with an empty HOME, in
23 minutes 41 seconds.

What was not checked or stays open
----------------------------------

- ``make check-mutant-proofs`` fails and stands in ``signoff/pending``; it
  is not part of ``make signoff``. The tile's survivors are unchanged.
- The bench's first_bc0 cases place the bc0 by the timer leaving reset three
  edges after the pin, and the word 8 cases after a commit by the commit's
  restart landing in crossing 1 of the free count. If either latency changes,
  the cases land elsewhere; the check of the edge at which the feeders go
  ready then fails as a schedule error.
- The word 0 wait rests on every load of the timer's count resuming it at
  cycle 2 and on the tiles' strobe being made from cycle 0; the bench ties
  them together only through the cases above.
- The rtl checks of the tile and the top rest partly on random simulation
  (823 of 40,172 and 97 of 47,412 compare points), and the design-rule check
  ran on a sample of windows.
