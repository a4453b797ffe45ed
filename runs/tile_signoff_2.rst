tile-signoff-2: the fit tile signed off
=======================================

A whole run of the sign-off command, with ``--record``, on the layout of
tile-route-2 and the RTL frozen at the clock gate split, with the tile's own
bench added to the mutation check (tests/fit_tile_tb.sv). It took 50 minutes
on 6 cores and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 57 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  grid         7 of 7 items passed, 322 s
   PASS  lvs          7 of 7 items passed, 382 s
   PASS  equiv        5 of 5 items passed, 658 s
   PASS  crossings    2 of 2 items passed, 895 s
   PASS  parasitics   3 of 3 items passed, 919 s
   PASS  electrical   13 of 13 items passed, 919 s
   PASS  slack        30 of 30 items passed, 925 s
   PASS  corners      11 of 11 items passed, 925 s
   PASS  coverage     3 of 3 items passed, 1306 s
   PASS  exceptions   3 of 3 items passed, 1390 s
   PASS  constrained  19 of 19 items passed, 1391 s
   PASS  clocks       10 of 10 items passed, 1391 s
   PASS  sdc          20 of 20 items passed, 1392 s
   PASS  rtl          6 of 6 items passed, 1621 s
   PASS  bench        14 of 14 items passed, 1957 s
   PASS  routing      6 of 6 items passed, 2161 s
   PASS  drc          3 of 3 items passed, 2418 s
           note: the deck ran on 36 of the die's 132 windows; --seed draws others
   PASS  power        3 of 3 items passed, 2752 s
   PASS  gatesim      22 of 22 items passed, 2785 s
   PASS  ir           2 of 2 items passed, 2904 s
   PASS  mutants      2 of 2 items passed, 3001 s
           note: control: 65.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fit_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +24.3 ps
   * - hold slack, func and shift, FF
     - +8.1 ps
   * - placed cells, registers
     - 50,872, 10,136 (45,793 at synthesis)
   * - cell area, fill of the core
     - 8,125 um2, 68.8%
   * - die, core
     - 117.018 x 105.632 um, 114.858 x 103.410 um
   * - clock latency, skew, slew
     - 256 ps, 21.6 ps, 35.5 ps
   * - power on the workload, IR drop
     - 5.60 mW, 0.16% (limit 1%)
   * - wire
     - 239,506 um, no router or DRC violation
   * - coverage, lines and branches
     - 98.7%, 95.4%
   * - mutants, all and control
     - 86.7% (26 of 30), 90.0% (18 of 20)

The control figure rests on the tile's own bench: the top's bench alone
catches 65%, which is what a release run counts, so a release would fail here
(listed as an open item). Survivors 96 and 99 are read in the bench's notes as
showing at no port under the phases the interface allows; that was reasoned,
not proved.
