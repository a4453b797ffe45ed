signoff-3: make signoff from a clean checkout
=============================================

``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 1dd76a4 with an empty build folder. Both levels were rebuilt from
synthesis to GDS (the tile's flow about 5 minutes, the top's about 8, on 8
threads); the routed DEFs of both levels came out byte for byte equal to those
of the working build that tile-signoff-3 and top-route-5 read, so the flows
repeat exactly at the pinned thread count.

Tile
----

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  size         2 of 2 items passed, 79 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  grid         7 of 7 items passed, 154 s
   PASS  bench        10 of 10 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  crossings    2 of 2 items passed, 245 s
   PASS  electrical   13 of 13 items passed, 490 s
   PASS  parasitics   3 of 3 items passed, 491 s
   PASS  lvs          7 of 7 items passed, 497 s
   PASS  equiv        5 of 5 items passed, 500 s
   PASS  slack        30 of 30 items passed, 507 s
   PASS  corners      11 of 11 items passed, 509 s
   PASS  routing      6 of 6 items passed, 776 s
   PASS  gatesim      14 of 14 items passed, 936 s
   PASS  drc          3 of 3 items passed, 1075 s
   PASS  mutants      2 of 2 items passed, 1180 s
   PASS  power        3 of 3 items passed, 1195 s
   PASS  ir           2 of 2 items passed, 1366 s
   PASS  exceptions   3 of 3 items passed, 1427 s
   PASS  constrained  19 of 19 items passed, 1429 s
   PASS  clocks       10 of 10 items passed, 1429 s
   PASS  sdc          20 of 20 items passed, 1429 s
   PASS  rtl          6 of 6 items passed, 1520 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 14899 (at most 12361) [open: ...]
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fit_tile (not signed off): 26 passed; open: goals

Every check passed but the locked die area, which is on signoff/pending
(fit_tile:goals:die_area_um2). The figures are those of tile-signoff-3.

Top
---

Three runs of the top's sign-off command:

1. In the clean checkout, during ``make signoff``: killed by the kernel's
   out-of-memory killer 15 minutes in, while a CI run and the power script ran
   beside it on the machine.
2. In the clean checkout again, alone, ``signoff run signoff/spb.toml -j 10
   --record``: it failed the equivalence check, and was stopped during its
   design-rule check once the fault was found:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 79 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  structure    7 of 7 items passed, 95 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  grid         7 of 7 items passed, 168 s
   PASS  bench        16 of 16 items passed, 221 s
   PASS  macros       11 of 11 items passed, 249 s
   PASS  crossings    3 of 3 items passed, 258 s
   PASS  coverage     3 of 3 items passed, 337 s
   PASS  electrical   13 of 13 items passed, 590 s
   PASS  parasitics   3 of 3 items passed, 590 s
   PASS  slack        36 of 36 items passed, 605 s
   PASS  corners      11 of 11 items passed, 613 s
   FAIL  equiv        5 of 6 items passed, 1402 s
           fail registers: 3 of 15469 registers' next states differ from the synthesised netlist: u_tile_counters4.chain_out[14], u_tile_counters4.segments[14], u_tile_counters4.segments[15]
   PASS  gatesim      24 of 24 items passed, 1490 s
   PASS  routing      6 of 6 items passed, 1707 s
   PASS  power        4 of 4 items passed, 1796 s
   PASS  exceptions   3 of 3 items passed, 2214 s
   PASS  clocks       16 of 16 items passed, 2217 s
   PASS  constrained  19 of 19 items passed, 2217 s
   PASS  sdc          21 of 21 items passed, 2220 s
   PASS  ir           2 of 2 items passed, 2284 s
   PASS  lvs          7 of 7 items passed, 2392 s
   PASS  mutants      2 of 2 items passed, 2404 s
           fail registers: 3 of 15469 registers' next states differ from the synthesised netlist: u_tile_counters4.chain_out[14], u_tile_counters4.segments[14], u_tile_counters4.segments[15]

   The fault was real: the equivalence checker on the routed netlist against the synthesised
   one named the buffer load_slew7534, whose input the clock-tree stage had
   moved from u_tile_counters4.segments[14] to queue_drop[15]. The stage's
   re-ordering of the top's scan chains by clock leaf reconnected the first
   buffer after a chain's last flop to the new last flop, and that buffer, put
   in by repair for slew, also fed the counter's logic. Commit a15185e keeps
   each chain's last flop last; the equivalence checker then proved the routed top equal to
   its synthesised netlist.
3. On the working build of a15185e (the top rebuilt from the tree stage on,
   from committed files), ``signoff run signoff/spb.toml -j 12 --record``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 68 s
   PASS  placement    4 of 4 items passed, 71 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  grid         7 of 7 items passed, 163 s
   PASS  bench        16 of 16 items passed, 182 s
   PASS  macros       11 of 11 items passed, 213 s
   PASS  crossings    3 of 3 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  coverage     3 of 3 items passed, 325 s
   PASS  parasitics   3 of 3 items passed, 518 s
   PASS  electrical   13 of 13 items passed, 518 s
   PASS  slack        36 of 36 items passed, 526 s
   PASS  corners      11 of 11 items passed, 531 s
   PASS  gatesim      24 of 24 items passed, 1318 s
   PASS  routing      6 of 6 items passed, 1428 s
   PASS  power        4 of 4 items passed, 1533 s
   PASS  rtl          7 of 7 items passed, 1672 s
   PASS  exceptions   3 of 3 items passed, 1714 s
   PASS  clocks       16 of 16 items passed, 1716 s
   PASS  constrained  19 of 19 items passed, 1716 s
   PASS  sdc          21 of 21 items passed, 1718 s
   PASS  lvs          7 of 7 items passed, 1867 s
   PASS  ir           2 of 2 items passed, 1970 s
   PASS  mutants      2 of 2 items passed, 2016 s
   PASS  drc          3 of 3 items passed, 5042 s
   FAIL  levels       0 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL spb (not signed off): 27 passed; failed: levels; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

It ran 84 minutes on 12 cores, 55 of them in the design-rule deck. Setup
+27.3 ps at SS, hold +12.7 ps at FF, 64,358 timed endpoints. Beside the
locked die area (open), one check failed: levels, since no sign-off run in
this build had judged the tile's GDS that the top reads (the tile's run was
the clean checkout's, on a GDS streamed from an equal DEF); a tile run in
the same build, then the top's, is the next step.


Own checks
----------

The make target's own checks did not run in this clone (see the top's
section). They were run in the working build on the same layouts (the DEFs
are equal):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - make check-floorplan-top (floorplan and routed top)
     - PASS, starting utilization 51.07% (52% within 2%), channels 11.988 um, 514 M7 pins at the edge
   * - make check-floorplan-fails-top
     - 25 of 25 damaged inputs fail as they must
   * - make check-loop
     - PASS, setup +37.4 ps at SS, hold +7.9 ps at FF
   * - make check-power
     - PASS, idle 12.0% of full load for the whole block at TT (19.431 of 162.143 mW; clock tree 10.398 of 44.702 mW; one tile 10.1%); SRAMs apart, 28.2 mW from their typical model. The routed netlists' runs failed two reset-output checks that the RTL passes (ready or valid outputs high in core reset at cycle 3), not analysed
   * - make check-hold-split
     - FAIL, 5,556 hold buffers of 65,038 cells (8.5%, aim 5%), pending with its classes
   * - make check-vt
     - PASS, SLVT 12.1% of the tile's cells and 4.9% of the top's (limit 32%)
   * - make check-copy-guard-fails
     - PASS: without the guard the assertion fires (run in CI too)
   * - make check-reset-x
     - PASS in CI on this RTL (commit 1b7bb4e): the tile 733 cycles, the top 870 cycles, no control output unknown after reset
   * - the tile's equivalence, synthesis with the RTL and the stitched netlist with synthesis
     - EQUIVALENT in CI on this RTL (the routed netlists were not compared)
   * - make check-flat, check-scan-shift
     - not run on these layouts: started, then stopped to give the top's sign-off run the machine's memory
