flat-timing-1: the routed hierarchy timed flat
==============================================

``make check-flat`` read the top's final netlist and the eight copies of the
tile's final netlist, with the SPEF of each level (the tile's by instance
path), and timed both modes at the slow and fast corners with propagated
clocks.

.. code-block:: text

   flat func SS core_clk max slack_ps 11.8 endpoint u_tile7/m3_slope_scaled[13]
   flat func SS core_clk min slack_ps -5.8 endpoint u_dt_feeder1.u_skid.skid_data[16]
   flat func FF core_clk min slack_ps 1.4 endpoint u_dt_feeder1.u_skid.skid_data[16]
   flat func FF axi_clk min slack_ps 10.6 endpoint u_axi_regs.g_active[17].value[22]
   flat shift SS core_clk min slack_ps 29.6 endpoint u_matcher.g_lane[5].u_lane.age[3]

Setup holds everywhere, with +11.8 ps at the tile's slope scaling, against
+10.9 ps for the tile alone. Hold fails by 5.8 ps at the slow corner on one
input, dt_data bit 16 into the skid register of feeder 1, where the top alone
had read +12.2 ps as its worst hold. The path starts at a port with a minimum
input delay of zero, so the difference lies in how the two sessions place the
port's reference against the propagated clock; it has not been read further.
The fix is a hold buffer on that input, made by ECO on the routed top.
