Integration notes
=================

The superprimitive builder is delivered as one hardened block, ``spb``, with
its eight fit tiles and ten SRAMs inside. Chip integration sees only the top's
ports, its LEF, its Liberty views and its GDS.

Clocks
------

core_clk (1.0 GHz) and axi_clk (500 MHz) both come from the board PLL.
axi_clk must rise with every other rising edge of core_clk, and the skew
between the two pins must stay within 50 ps, which the block's constraints
assume as inter-clock uncertainty. axi_clk must keep running through a core
reset. In scan shift both clocks run at 250 MHz with scan_en high.

Start-up
--------

1. Hold both resets low for at least 16 core_clk cycles with both clocks
   running (8 axi_clk cycles cover axi_rst_n).
2. Release axi_rst_n, then write the configuration (LAG, VDRIFT, TMAX,
   CHI2_CUT, MATCH_WINDOW, MATCH_GAIN, BC0_CROSSING, WIRE_OFFSET, masks) and
   write CONTROL.COMMIT. Writes made before core_rst_n is released are kept.
3. Release core_rst_n. The reader lag is taken at this point.
4. Send bc0. STATUS bit 1 rises when the timer is aligned, and bit 2 once a
   whole configuration pass has reached the tiles (at most two passes, 18
   crossings). The dt_ready and rpc_ready outputs rise together with bit 2.

The front end must stamp hits in the same time base: a hit's time is the
crossing number times 32 plus its phase, and bc0 marks the crossing in
BC0_CROSSING. Hits must reach the pins within ``LAG - 2`` crossings of their
time, or they are dropped as late.

Configuration changes
---------------------

Configuration may be changed at any time. The new set reaches the tiles within
two passes of the commit (18 crossings) and takes effect at a crossing
boundary, never within a crossing. The lag takes effect only at the next core
reset.

Physical view
-------------

The block is a 2:1 rectangle. Hit, cluster and bc0 pins are on the south edge,
the superprimitive link, AXI, clocks and resets near the centre of the north
edge, and the scan ports on the west and east edges. Signals use M1 to M7.
M8 and M9 carry the power mesh, and the supply is fed on M9. Each SRAM is
counted at 3 mW in the drop analysis.
