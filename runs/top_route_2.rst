top-route-2: the top routed through the flow
============================================

After the cluster history change the top was synthesized again, and its global
route overflowed by 16 tracks at a single gcell edge at the mouth of the
channel between T0 and T1, where the SRAM pin wires turn into the band. The
fill was lowered from 36% to 35% of the free area and the first SRAM of each
channel was moved three halos, not two, from the band. The global route then
had no overflow, and the flow went on to GDS.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 490.644 x 257.580 um (1.905:1), channels 11.988 um, band 39.42 um
   * - top cells
     - 35.5% of the free area (target 52%)
   * - detailed route
     - 0 violations
   * - final, SS
     - WNS +32.5 ps, TNS 0, hold +12.2 ps
   * - final, FF
     - WNS +245.6 ps, hold +1.0 ps

The fast-corner hold margin of 1 ps at the top is thin, and flat timing adds
4 to 6 ps of hold inside a tile, so flat timing decides whether it holds.

.. image:: pictures/spb_routed.png
