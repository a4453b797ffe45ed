own-checks-2: the project's measurements on the signed-off layouts
===================================================================

The project's own scripts (doc/measurements.rst) on the layouts of
tile-route-2 and top-route-4, each run by its make target:

.. list-table::
   :header-rows: 1

   * - target
     - result line
   * - check-floorplan
     - PASS fit_tile floorplan and scan check: 0 faults (after scan stitching and after repair)
   * - check-floorplan-top
     - FAIL spb floorplan and scan check: 3 faults (starting utilization 0.315 against 0.52,
       the flow's setting 0.315, 514 pins on M7 outside the tiles); channels 11.958 um,
       core_clk chains of 11,792 to 11,793 flops
   * - check-vt
     - PASS fit_tile SLVT share 12.9% of 50872 cells; PASS spb SLVT share 4.3% of 49345 cells
   * - check-loop
     - PASS fit_tile best-segment loop at SS, FF: worst setup +205.2 ps, worst hold +11.1 ps
   * - check-scan-shift
     - PASS fit_tile scan shift: 2 chains, 10136 flop stages; PASS spb scan shift: 9 chains,
       95512 flop stages, every bit through
   * - check-reset-x
     - PASS fit_tile reset from unknown state: 733 cycles, 0 with an unknown output; PASS spb:
       870 cycles, 0 outputs unknown, 4 of 4 AXI responses
   * - check-flat
     - PASS spb_top flat timing (func, shift at SS, FF, with SPEF): worst setup +16.9 ps, worst
       hold +8.3 ps (flat-timing-2)
   * - check-power
     - PASS idle against full-load power: 9.2% (u_tile0 as its netlist, SPEF; full 19.2 mW,
       idle 1.77 mW)
   * - check-power-sources
     - PASS power feed points: 810 points equal the floorplan's
   * - check-flow-fails, check-power-sources-fails
     - 4 passed, 0 failed; 6 passed, 0 failed

The other self-tests (floorplan, VT share, loop, flat timing, scan shift,
reset, power windows, equivalence) run in CI and were not repeated here. The
idle power figure covers one tile, not the top's own cells (an open item).
