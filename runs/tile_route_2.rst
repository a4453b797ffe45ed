tile-route-2: the fit tile with the split clock gate, at the top's 2:1 shape
============================================================================

What changed
------------

The idle power measurement of tile-route-1 read 15.6% of full load against the
15% limit. A probe of the workload's idle window at RTL found the tile's root
gate open in 2,400 of 2,500 cycles: each crossing's end marker kept the window
and the former clocked through its whole trip down the lanes and the merge. The
root gate now covers the window and the former only, and a back gate from
core_clk covers the lanes and the merge (design review, row M1). All eleven
bench runs passed on the new RTL, and the root gate was open in 1,100 of 2,500
idle cycles.

Synthesis gave 45,793 cells, 10,136 of them registers, and 6,887 um2. The tile's
core grew by 73 um2, and at the old width over height of 1.051 the top came out
1.899:1, outside its 5% tolerance, so its floorplan stopped. The tile now takes
the shape that the top's floorplan asks for: 1.113, a die of 117.018 x 105.632
um.

A clock pin moved off the centre to clear the top's straps (x = 58.668 um) gave
one track of overflow inside the tile at global route, in a patch at 92% local
fill around the hit window; the pin went back to the centre and the top's straps
moved instead (top-route-3).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - SS WNS (ps)
     - SS hold (ps)
     - FF hold (ps)
     - other
   * - clock tree
     - +25.8
     - +17.0
     - +9.8
     -
   * - global route
     - +10.5
     - +23.0
     - +10.0
     - overflow 0, 334,497 um
   * - detailed route
     -
     -
     -
     - 0 violations
   * - final, extracted
     - +15.7
     - +16.9
     - +8.3
     - TNS 0, 65.8% of the core after detailed placement

At the old shape (1.051) the same netlist reached +15.0 ps and +8.6 ps of FF
hold, and its idle power read 10.3%.

Project scripts on the final tile:

.. code-block:: text

   PASS idle against full-load power: 9.2% (limit 15.0%; u_tile0 as its netlist, SPEF)
     full 1531 to 2281 ns: 19.200 mW; idle 4867 to 7367 ns: 1.770 mW
   PASS fit_tile best-segment loop at SS, FF: worst setup +205.2 ps, worst hold +11.1 ps
   PASS fit_tile reset from unknown state: 733 cycles checked, 0 with an unknown output

.. image:: pictures/fit_tile_routed_2.png
