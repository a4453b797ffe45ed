tile-route-1: the fit tile routed, first full pass
==================================================

The tile was synthesized from the RTL before the two configuration banks
(45,568 cells, 10,134 registers, 6,846 um2) and taken to GDS: die 113.670 x
108.000 um, core 11,802 um2 at 58%.

.. list-table::
   :header-rows: 1

   * - stage
     - SS WNS (ps)
     - SS hold (ps)
     - FF hold (ps)
     - other
   * - clock tree
     - +25.3
     - +23.9
     - +9.5
     - latency 270 to 284 ps, skew 13.7 ps, slew 59 ps
   * - global route
     - +10.3
     - +22.9
     - +9.7
     - overflow 0, 336 mm of wire
   * - detailed route
     -
     -
     -
     - 0 violations
   * - final, extracted
     - +10.9
     - +21.7
     - +8.2
     - 50,478 cells, TNS 0

The tree uses LVT buffers with the clock wire estimated on M5, a skew bound of
30 ps and a slew bound of 60 ps. scan_en reaches 10,062 pins through 464
buffers. The repair after global route took setup from +25 to +10 ps, and its
cause has not been read yet.

The sign-off command's timing and layout groups on this layout passed
placement, grid, parasitics, electrical, slack, corners, routing, exceptions,
clocks, constrained and sdc (setup +24 ps, hold +7 ps, IR drop 0.17% at 6.53
mW, clock latency 252 ps, skew 18 ps, clock slew 37 ps). A whole run then
failed in structure on five unread hit bits, now listed with their reason, and
in lvs because the GDS had been streamed before the final database was
written. The layout is older than the RTL at that point, so the tile is
rebuilt for the next run.

Project scripts on this layout: SLVT 13.9% of 49,648 cells; best-segment loop
worst setup +202.3 ps at SS and worst hold +9.5 ps at FF; scan shift through
both chains passes; idle against full-load power 15.6% (full 19.4 mW, idle
3.02 mW, of which the clock network 1.72 mW) at TT, over the 15% limit.

.. image:: pictures/fit_tile_routed.png
