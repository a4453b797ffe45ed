signoff-7: release 1.0.2 from a clean checkout
==============================================

Release 1.0.2 differs from release 1.0.1 in the feeders and in the top's
layout. Each feeder's root clock gate stays open while its write FIFO's ring
holds a word, and the top was rebuilt from synthesis with the change
(top-route-10, ``runs/top_route_10.rst``). The tile's RTL did not change, and
its routed DEF is byte for byte that of tile-route-3.

The top's figures were recorded first on the working build, whose routed
files are the same as this run's: a tile run with ``--only power,lvs``, so
that the top's power check takes each tile's figure from a report whose
inputs name the tile's GDS, and then ``signoff run signoff/spb.toml --only
design,bench,size,structure,placement,macros,grid,routing,power,corners,parasitics,slack,electrical,sdc,constrained,exceptions,goals
--record`` (11 minutes, 17 passed). The tile's figures did not move and were
not recorded again.

This record is of ``make signoff SIGNOFF_CORES=10 SIGNOFF_ARGS=--release`` in
a clean clone of a2dc718 with build/ empty, started at 09:11. It ended with
status 0 after 1 hour 18 minutes 31 seconds.

Tile
----

The tile's release run took 706 s, at a peak of 22.4 GB.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 151 s
   PASS  slack        30 of 30 items passed, 166 s
   PASS  equiv        5 of 5 items passed, 247 s
   PASS  bench        14 of 14 items passed, 457 s
   PASS  gatesim      22 of 22 items passed, 514 s
   PASS  drc          3 of 3 items passed, 540 s
           note: the deck ran on 36 of the die's 156 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 633 s
   PASS  rtl          6 of 6 items passed, 690 s
           note: not a full proof: 823 of 40172 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 697 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures are those of signoff-6: setup +23.6 ps at SS, hold +7.0 ps at FF,
IR drop 0.32% (VDD) and 0.30% (VSS), coverage 98.4% and 95.3%, mutants 93.3%
and 95% with survivors 19, 23 and 99, 54,754 cells at synthesis and 63,071
placed.

Top
---

The top's release run took 2,247 s, at a peak of 28.9 GB; the design-rule
check ended last, at 2,238 s.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 154 s
   PASS  bench        16 of 16 items passed, 186 s
   PASS  slack        36 of 36 items passed, 190 s
   PASS  gatesim      24 of 24 items passed, 524 s
   PASS  rtl          7 of 7 items passed, 572 s
           note: not a full proof: 96 of 47409 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 575 s
           note: each fit_tile counts with the 16.94 mW of its own run
   PASS  lvs          7 of 7 items passed, 657 s
   PASS  ir           2 of 2 items passed, 757 s
   PASS  clocks       16 of 16 items passed, 771 s
   PASS  mutants      2 of 2 items passed, 1392 s
   PASS  drc          3 of 3 items passed, 2238 s
           note: the deck ran on 292 of the die's 1458 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS spb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Figures of the top, release 1.0.1 and release 1.0.2
   :header-rows: 1

   * - figure
     - signoff-6 (top-route-8)
     - signoff-7 (top-route-10)
   * - setup slack, func, SS / TT / FF
     - +38.8 / +158.8 / +212.9 ps
     - +16.3 / +156.6 / +214.0 ps
   * - hold slack, func, SS / TT / FF
     - +27.3 / +16.6 / +0.6 ps
     - +15.3 / +17.1 / +4.9 ps
   * - cells, synthesis and placed
     - 45,053 and 60,950
     - 45,396 and 60,330
   * - clock port skew (core_clk, SS), clock slew (TT)
     - 10.4 ps, 41.0 ps
     - 18.8 ps, 47.2 ps
   * - clock skew, sign-off's figure
     - 26.3 ps
     - 40.1 ps
   * - static IR drop, VDD and VSS, 810 feed points
     - 0.62% and 0.64%
     - 0.62% and 0.64%
   * - power, whole block at the sign-off corner
     - 198.4 mW
     - 198.5 mW
   * - coverage, lines and branches
     - 99.4% and 97.6%
     - 99.4% and 97.6%
   * - mutants, all and control
     - 93.3% and 95%; survivors 2, 9 and 94
     - 93.3% and 95%; survivors 2, 9 and 94

The worst setup end, +16.3 ps at SS, runs from tile 5's statistics into its
counters' 32-bit accumulator (``u_tile_counters5.drop4[22]``), the end that
top-route-9 missed. The worst hold, +4.9 ps at FF, is an axi_clk to core_clk
crossing, ``u_axi_regs.active_changed`` to the enable of
``u_dt_feeder4.u_mask_gate``. The clock skew and the port skew rose with the
new tree; the port skew stays within the sign-off's 50 ps.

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
     - PASS fit_tile SLVT share 11.6% of 63071 cells; PASS spb SLVT share 4.6%
       of 50706 cells (placed top)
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
     - PASS spb_top flat timing (func, shift at SS, FF, with SPEF): worst
       setup +16.4 ps, worst hold +8.0 ps; port paths at least +44.3 ps of
       setup and +16.3 ps of hold
   * - check-power
     - PASS idle against full-load power: 11.9% of the block's standard-cell
       power from an unknown start, 11.9% from a known start (limit 15.0% for
       both; corner TT, SRAMs apart); 160.870 and 19.107 mW, clock tree 43.378
       and 10.117 mW; one tile 9.8%
   * - check-power-sources, check-power-sources-fails
     - PASS power feed points: 810 points equal the floorplan's; 6 passed,
       0 failed
   * - check-hold-split
     - PASS hold buffers 1531 of 60330 cells (2.5%, limit 5%): input ports
       439, scan 378, SRAM pins 341, other core_clk 198, crossings 116, tile
       outputs 37, output ports 18, scan enable 4
   * - check-copy-guard-fails
     - without the guard in rtl/dt_feeder.sv the resets test fails on the
       assertion, as it must
   * - check-mutant-proof-spb
     - mutant 94 (active-changed-high): equivalent; the register stuck at 0
       and mutant 22: different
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
     - 124
     - 1.5
     - 35.3
   * - top-layout (synthesis to GDS)
     - 164
     - 2.2
     - 35.1
   * - signoff-fit_tile
     - 706
     - 22.4
     - 20.5
   * - signoff-spb, beside the own checks
     - 2,247
     - 28.9
     - 4.9
   * - check-flat
     - 1,109
     - 18.8
     - 4.9
   * - check-power
     - 2,086
     - 18.6
     - 10.1
   * - check-mutant-proofs-fails
     - 323
     - 3.1
     - 23.8
   * - the other own checks
     - 2 to 56 each
     - 2.9 at most
     - 23.6 at least

Clock arrival in flat timing
----------------------------

The means were taken on the working build, whose routed files are the same
as this run's, with ``make check-flat FLAT_LEVELS=--levels`` in the func mode
alone (two sessions at a time), and not in this run:

.. code-block:: text

   levels SS core_clk top registers 14309 mean_ps 520.4 spread_ps 7.3
   levels SS core_clk all registers 121101 mean_ps 517.9 spread_ps 10.9
   levels SS core_clk u_tile2 registers 13349 mean_ps 505.9 spread_ps 4.0
   levels SS core_clk u_tile0 registers 13349 mean_ps 529.1 spread_ps 4.0
   levels FF core_clk top registers 14309 mean_ps 318.4 spread_ps 8.4
   levels FF core_clk all registers 121101 mean_ps 320.6 spread_ps 11.5

The whole block's reference now lies 2.5 ps earlier than the top's at SS and
2.2 ps later at FF, where top-route-8 had 14.9 and 5.5 ps earlier. The tiles'
clock pins are 14.2 ps (SS) and 18.4 ps (FF) later than top-route-8's, and
tiles 2, 3, 6 and 7 are some 21 ps earlier than tiles 0, 1, 4 and 5. The
15 ps port margin now exceeds the difference at both corners.

``.ci/run`` passed on commit 27642a0 in a fresh clone with an empty HOME, in
22 minutes 57 seconds.

What was not checked or stays open
----------------------------------

- ``make check-mutant-proofs`` fails and stands in ``signoff/pending``; it
  is not part of ``make signoff``. The tile's survivors are unchanged.
- A fault of the config bus at the timer's first alignment, found by a unit
  simulation outside the project's benches, is open (see the README). It was
  not tested at the top.
- The tile's register check and the top's equivalence rest partly on random
  simulation (823 of 40,172 and 96 of 47,409 compare points), and the
  design-rule check ran on a sample of windows.
