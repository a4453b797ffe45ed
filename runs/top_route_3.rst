top-route-3: the top with the tile of tile-route-2, repaired by ECO after routing
=================================================================================

Floorplan
---------

With the tile at 113.778 x 108.576 um the top's floorplan came out 1.899:1 and
stopped on its 5% tolerance; the tile was shaped again at 1.113 (tile-route-2).
The next three attempts stopped at global route, each with one or two tracks
over on one gcell edge:

.. list-table::
   :header-rows: 1

   * - attempt
     - where
     - cause read
     - change
   * - fill 35%, straps as before
     - x 445.2, y 145.4: beside tile 7's clock pin, vertical
     - an M5 supply pair and an M7 strap within 0.4 um of the pin left three
       tracks; the four tile columns put their clock pins at four phases of
       the 2.7 um strap period
     - M5 pairs (offset 0.24) and M7 straps (offset 2.262) between the four
       phases, at least 0.17 um clear of each pin
   * - fill 35%, new straps
     - x 115.7, y 115.7: channel 0's mouth, horizontal
     - matcher cells at 76% local fill where the SRAM wires turn into the band
     - placement density 0.50 (from 0.55)
   * - fill 35%, density 0.50
     - x 302.1, y 108.3 and one more, horizontal
     - net bounding boxes across vertical cuts of the die: 1,291 nets cross
       x = 302 um and 1,146 the middle, against about 1,330 horizontal tracks
       of M2, M4 and M6 in a 39.3 um band; every net between the band's halves
       crosses it there, so local density is not the cause
     - density back to 0.55; fill 31.5%, band 43.1 um (about 1,450 tracks)

The die is now 504.036 x 256.500 um (1.965:1), channels 11.988 um, band
43.076 um; the top's cells fill 31.7% of the free area at the floorplan, against
the 52% target.

Routing and the ECO stage
-------------------------

With hold repaired 20 ps past zero, global route had no overflow and the router
no violation, but setup after extraction was -20.8 ps at SS (TNS -81.9 ps, ten
endpoints: tile 5's statistics into its 32-bit counters, and matcher lanes 6
and 7), against +4.2 ps at global route. The flow gained an ECO stage between
detailed routing and the final stage (flow/eco.tcl). Its first version repaired
against the extraction as it stood in the session, which showed the fast
corner's delays at the slow corner and 97 ps of false hold misses; the stage now
writes the SPEF and reads it back, as the final stage does. Its second version
kept the flow's 20 ps hold margin and inserted 8,616 hold buffers; it stopped
there, and the stage uses 5 ps. The third reached setup +2.5 ps.

That top held 22,815 hold buffers among 84,140 cells: 11,833 of them before a
scan input, most of the rest in the matcher, the counters and the feeders. The
flow's hold margin went back to 10 ps, the ECO stage mending what routing takes:

.. list-table::
   :header-rows: 1

   * - stage
     - SS WNS (ps)
     - SS hold (ps)
     - FF hold (ps)
     - other
   * - clock tree
     - +4.7
     - +26.6
     - +9.4
     - 8,480 hold buffers
   * - global route
     - +26.5
     - +23.3
     - +10.1
     - overflow 0, 775,497 um, 7,942 hold buffers more
   * - routed, extracted (before the ECO)
     - -10.5 (TNS -14.5)
     - +21.3
     - +5.9
     - detailed route 0 violations
   * - ECO
     -
     -
     -
     - 129 buffers, 34 cells resized, 1,267 hold buffers, 2,694 nets routed
       again, 0 violations
   * - final, extracted
     - +8.7
     - +32.5
     - +12.0
     - 78,809 cells without fill and taps, 17,689 of them hold buffers

.. image:: pictures/spb_signals_3.png

.. image:: pictures/spb_congestion_3.png

The first picture shows the signal wires without the grid; the second is the
wire density estimated from the placed pins. top-route-4 follows on from this
run.
