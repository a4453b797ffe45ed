top-route-4: channels within 12 um, straps placed from the clock pins, chains balanced
======================================================================================

The floorplan check on top-route-3 found three channels of 12.006 um against
the 12 um limit: place_macro puts a tile on its track grid, which moved the
second and third columns 0.018 and 0.036 um east of the asked place. A column
that lands past the limit now steps back until it fits, and every channel is
11.958 um (columns at 0, 128.976, 257.952 and 386.928 um). The move shifted
the tiles' clock pins against the strap period, so the M5 and M7 strap offsets
are now computed from the pins: the four clock pins lie at 0.576, 1.200, 1.824
and 2.652 um modulo 2.7 um, and the straps stand in the widest gap (M5 offset
2.142, M7 offset 2.238). The same check found the core_clk chains at 11,441 to
12,049 flops; each chain now takes at most an even share of the top's flops,
nearest tile first.

.. list-table::
   :header-rows: 1

   * - stage
     - SS WNS (ps)
     - SS hold (ps)
     - FF hold (ps)
     - other
   * - clock tree
     - +24.1
     - +19.2
     - +8.9
     - 7,635 hold buffers
   * - global route
     - +37.2
     - +22.6
     - +11.1
     - overflow 0, 770,697 um, 8,174 hold buffers more
   * - routed, extracted (before the ECO)
     - +6.9
     - +12.7
     - +2.0
     - detailed route 0 violations
   * - ECO
     -
     -
     -
     - 137 buffers, 26 cells resized, 1,430 hold buffers, 3,077 nets routed
       again, 0 violations
   * - final, extracted
     - +16.3
     - +21.0
     - +12.2
     - 78,357 cells without fill and taps, 17,239 of them hold buffers

Floorplan and scan check (make check-floorplan-top) on this layout:

.. code-block:: text

   channels_um: [11.958]
   chains: [11793, 11793, 11793, 11793, 11793, 11793, 11793, 11792, 1169]
   fault: starting utilization 0.315 is more than 0.02 from 0.52
   fault: the flow's utilization setting 0.315 in flow/spb/floorplan.tcl is not 0.52
   fault: 514 pins on M7 outside the tiles, such as axi_rst_n
   FAIL spb floorplan and scan check: 3 faults

The two utilization faults and the edge pins are open items.

.. image:: pictures/spb_routed_4.png

.. image:: pictures/spb_signals_4.png
