top-fp: SRAM placement at the top
=================================

The plan turned the SRAMs R90 into two sub-rows of a 21 um band. A global and
detailed route of the SRAM nets alone gave 1,243 violations on the top's
netlist and 1,675 on a test netlist, one short per pin: turned, the M4 pins
lie along a horizontal edge and the M4 enclosure of every access via runs into
the macro's own M4 obstruction. Forcing the vias inside the pins changed
nothing. Upright, the same route had no violation.

Upright in the band, the SRAMs need a 44 um band. With the real tile and the
top's 7,175 um2 of cells, the top's cells would fill about 22% of the free
area against the 52% target. The SRAMs therefore stand upright in the 12 um
channels between tile columns, beside their own tiles, and the band holds
logic only. A route of the SRAM nets at that floorplan had no violation, with
36,790 um of wire and the farthest SRAM pin 87 um from the band.

Trial placements and global routes of the whole top with a tile view of the
real size gave:

.. list-table::
   :header-rows: 1

   * - floorplan
     - band (um)
     - use of rows
     - overflow
     - M2
     - M4
     - M6
   * - rows in the channel ends
     - 22.57
     - 53%
     - 21,118
     - 3,268
     - 4,660
     - 6,333
   * - channel ends without rows
     - 22.57
     - 63%
     - 15,409
     - 3,927
     - 6,003
     - 5,378
   * - without rows, free area counted without them
     - 27.43
     - 52%
     - 1,292
     - 562
     - 369
     - 353
   * - the same, wider band
     - 31.21
     - 46%
     - 5
     - 1
     - 3
     - 1

At 52%, 713 of the 1,292 overflows lie in the band between x = 200 and 320
um, where 885 nets cross the middle: 192 segment wires from tiles to the
matcher, 179 statistics wires to the counters, 159 RPC feeder wires, 71
matcher and 45 config bus wires. Another 497 lie in the 1.08 um strip along
the north edge, where the AXI and link pin wires run to the centre. The
floorplan keeps the 52% target, and the two causes stand as an open item: the
north pins need a wider strip or a wider spread, and the per-tile counters
belong beside their tiles.
