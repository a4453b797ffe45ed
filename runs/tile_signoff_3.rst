tile-signoff-3: the tile with the best segment of each fitted crossing
=====================================================================

A whole run of the sign-off command on the tile built from the RTL of commit
cd999bc (the best segment of each fitted crossing) with the flow of 4c661ec,
the tile's outline derived at 58% of its core. The flow took about 5 minutes
from synthesis to GDS on 8 threads; the run took 31 minutes on 6 cores.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 349 s
   PASS  equiv        5 of 5 items passed, 358 s
   PASS  bench        10 of 10 items passed, 426 s
   PASS  coverage     3 of 3 items passed, 496 s
   PASS  crossings    2 of 2 items passed, 773 s
   PASS  electrical   13 of 13 items passed, 1026 s
   PASS  slack        30 of 30 items passed, 1035 s
   PASS  power        3 of 3 items passed, 1174 s
   PASS  routing      6 of 6 items passed, 1481 s
   PASS  ir           2 of 2 items passed, 1559 s
   PASS  gatesim      14 of 14 items passed, 1592 s
   PASS  drc          3 of 3 items passed, 1671 s
   FAIL  rtl          4 of 5 items passed, 1678 s
           fail registers: 120 of 13349 registers' next states differ from the RTL: g_lane[0].u_lane.s6_x[10], ...
           note: 24 registers of the RTL have no partner: g_lane[2].u_lane.s5_signed_delta[46], ...
   PASS  mutants      2 of 2 items passed, 1848 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 14899 (at most 12361)
   FAIL  record       7 of 15 items passed, 0 s
   SIGNOFF FAIL fit_tile (not signed off): 25 passed; failed: rtl, goals, record

Three classes failed, each taken up at its cause:

- rtl: the register check names the sign bits 10 and 11 of each lane's
  s5_signed_delta entries by their flat index in its reading of the RTL and by
  entry and bit in the netlist, so 24 registers found no partner and the
  s6_x registers behind them differed in that check alone; the equivalence
  check of the same run proves the netlist equal to the RTL. The registers
  are listed under [[retimed]] in signoff/fit_tile.toml with that reason, and
  ``--only rtl,goals,record`` then gave ``PASS rtl 6 of 6 items passed``.
- record: the figures of the previous tile (45,793 cells at synthesis,
  12,360.8 um2) were on record; runs/signoff.csv now holds this run's
  figures, copied from its report.json, and the five bench figures of the
  top's bench, which the tile's own bench does not measure, were dropped.
- goals: the locked die area no longer fits. The tile at 58% is
  124.524 x 119.648 um (14,899.0 um2), core 122.364 x 117.450 um
  (14,371.7 um2), against 12,361 um2; at that outline its cells would fill
  70% of the core. It stands in signoff/pending as
  fit_tile:goals:die_area_um2 with both figures.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +27.5 ps
   * - hold slack, func and shift, FF
     - +7.8 ps
   * - cells, registers
     - 62,816 placed (taps and fill included), 13,349 registers; 54,839 at synthesis
   * - cell area, fill of the core
     - 10,081 um2 placed, 8,335 um2 at synthesis (58.0% of the core)
   * - die, core
     - 124.524 x 119.648 um, 122.364 x 117.450 um
   * - clock latency, skew, slew (SS)
     - 284 ps, 26.7 ps, 34.8 ps
   * - power on the bench's workload, IR drop
     - 17.14 mW, 0.22% (limit 1%)
   * - wire
     - 312,898 um, no router or DRC violation
   * - coverage, lines and branches
     - 98.4%, 95.3%
   * - mutants, all and control, the tile's own bench
     - 86.7% (26 of 30), 85.0% (17 of 20)

The power figure comes from the tile's own bench, which is now the tile's main
bench and drives it harder than the top's bench did (5.60 mW in
tile-signoff-2); the two are not comparable.

Survivors of the mutation check, not yet given a better test: 9 and 19
(candidate_former: the batch boundary and lane numbering), 10 (hit_window:
expiry), 23 (crossing_table: the busy flag's bit 2), and the control mutants
99 (fit_tile: m1_new_set), 101 (spare_free) and 105 (fit_lane: the class
slot's take on a restart).

The best-segment loop on this layout (make check-loop, SPEF, propagated
clocks, 2,064 registers: the lanes' class slots and the table's entries):
setup +37.4 ps at SS (endpoint u_table.farther[16]), hold +28.4 ps at SS and
+7.9 ps at FF (endpoint g_lane[0].u_lane.g_class[0].captured[84], scan input).

.. image:: pictures/fit_tile_routed_3.png
