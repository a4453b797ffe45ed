tile-place-1: the fit tile placed
=================================

The tile core holds its synthesized cells at 58%: 11,610 um2 in a die of
112.698 x 107.232 um, whose width over height (1.051) is the shape that lets
the top close at 2:1. All 170 signal pins are on the north edge on M5. The
9,959 flops were swapped for scan flops and stitched by location into two
chains of 4,980 and 4,979. After repair the tile has 46,811 cells and 7,638
um2, 65.8% of the core, with SLVT at 12.3% of cells.

Placed timing at the slow corner, ideal clocks, scan flops, clock gates, 5%
derates and 30 ps uncertainty in: WNS +14.9 ps, TNS 0, hold +16.3 ps.

.. code-block:: text

   m2_class[0] -> m3_position_scaled[14]              +14.9  position times VP(d)
   u_former.count_partners[10] -> u_former.sum4[15]   +17.0  combination count
   g_lane[2].u_lane.s0[66] -> s1_wire[53]              +17.1  wire position

Synthesis alone had estimated -322 ps for the same RTL with the flow's
constraints; placement repair closes it. Equivalence: the synthesized netlist
equals the RTL, and the stitched and repaired netlists each equal the
synthesized one, register by register, with scan_en held low.

Not run: clock tree, routing, hold at the fast corner. The margin of 15 ps is
thin for the tree and the extracted wires still to come.

.. image:: pictures/fit_tile_placed.png
