top-signoff-2: the top signed off
=================================

A whole run of the sign-off command, with ``--record``, on the layout of
top-route-4 and the tile of tile-signoff-2, with the tiles' stitched scan
inputs held low in the functional comparisons (top-signoff-1). It took 61
minutes on 14 cores, an hour of it in the DRC deck, and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  placement    4 of 4 items passed, 102 s
   PASS  bench        15 of 15 items passed, 125 s
   PASS  crossings    3 of 3 items passed, 172 s
   PASS  grid         7 of 7 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  macros       11 of 11 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 238 s
   PASS  parasitics   3 of 3 items passed, 437 s
   PASS  electrical   13 of 13 items passed, 437 s
   PASS  slack        36 of 36 items passed, 450 s
   PASS  corners      11 of 11 items passed, 455 s
   PASS  gatesim      22 of 22 items passed, 750 s
   PASS  rtl          7 of 7 items passed, 1048 s
   PASS  power        4 of 4 items passed, 1102 s
   PASS  routing      6 of 6 items passed, 1109 s
   PASS  exceptions   3 of 3 items passed, 1312 s
   PASS  clocks       16 of 16 items passed, 1313 s
   PASS  constrained  19 of 19 items passed, 1313 s
   PASS  sdc          21 of 21 items passed, 1314 s
   PASS  lvs          7 of 7 items passed, 1411 s
   PASS  mutants      2 of 2 items passed, 1438 s
   PASS  ir           2 of 2 items passed, 1519 s
   PASS  drc          3 of 3 items passed, 3647 s
           note: the deck ran on 266 of the die's 1326 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +21.3 ps
   * - hold slack, SS and FF (func and shift at FF)
     - +21.4 ps, +11.8 ps
   * - placed cells, of them the top's own logic; all levels
     - 78,339, 42,844 (42,855 at synthesis); 408,692 with the eight tiles
   * - registers of the top
     - 14,424
   * - die, core rows
     - 504.036 x 256.500 um, 112,410 um2 of rows
   * - clock latency, skew, slew at the top's registers; port skew
     - 481 ps, 57.0 ps, 38.9 ps; 22.3 ps
   * - power on the workload (the tiles and SRAMs 103.0 mW of it), IR drop
     - 107.9 mW, 0.75% (limit 2%)
   * - wire
     - 660,644 um, no router or DRC violation
   * - coverage, lines and branches
     - 99.2%, 97.2%
   * - mutants, all and control
     - 86.7% (26 of 30), 95.0% (19 of 20)

The DRC deck ran on a fifth of the die's windows, as the command draws them;
the other windows were not checked in this run.

.. image:: pictures/spb_signals_4.png
