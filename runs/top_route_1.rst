top-route-1: the top's global route
===================================

The top (43,089 cells of its own, 14,424 registers) was taken through its
clock tree to global route with eight copies of the routed tile's views.

Clock tree: the builder balanced the tiles by their views' insertion delay
(tile pins at about 230 ps, registers at 440 to 520 ps at SS). axi_clk came
200 ps before core_clk; ten BUFx2 at its root bring them within 4.4 ps. The
SRAM clock pins are taken off the net while the tree is built and then hung on
a copy of the nearest leaf buffer. After the tree: SS +15.0 ps, hold +23.7 ps
at SS and +9.2 ps at FF.

.. list-table:: Global route overflow, in tracks
   :header-rows: 1

   * - change
     - overflow
   * - fill of 52% of the free area, band 27 um
     - 41,000
   * - fill of 36%, band 38.3 um, die 490.6 x 256.5 um, and a region for the shared units
     - 9,400
   * - region dropped, each tile's counters in a region beside it
     -
   * - pin buffers moved to the band edge, pin wires kept whole
     - 1,554
   * - AXI and link pins spread over the two middle tiles
     -
   * - routing-layer adjustments lowered step by step to 0.05 on M2 and 0 above
     - 128, 24, 12, 3, 1
   * - first SRAM of each channel 2 um from the band
     - 1

At 52%, 1,360 nets cross the middle of the die against 913 horizontal tracks
in the band. The region for the shared units failed because the placer closes
a region to all other cells, so their logic was pushed into the channels.
The stage stops on the last overflow, as it must.

A trial with the same stage scripts past that gate reached a routed top:
repair at global route gave SS +43 ps and hold +32.9 ps at SS and +9.0 ps at
FF; detailed route ended with 0 violations (4,403 in the first iterations,
773 mm of wire); the extracted final gave SS WNS +38.1 ps, TNS 0, hold +25.7
ps at SS and +7.9 ps at FF, 76,196 cells, and a GDS with the tile merged. It is
not a flow result and was not signed off.

Misses: the fill of 36% against the 52% target, one overflow, and 514 pins on
M7 in the edge strips outside the tiles, which the floorplan check counts
against the rule that M7 runs only over tiles.

.. image:: pictures/spb_trial_routed.png
