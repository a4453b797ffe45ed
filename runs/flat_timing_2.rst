flat-timing-2: the routed hierarchy of top-route-4 timed flat
=============================================================

``make check-flat`` read the top's final netlist of top-route-4 and the eight
copies of the final tile netlist of tile-route-2, each level with its SPEF (the
tile's by instance path), and timed both modes at the slow and fast corners
with propagated clocks. It passed:

.. code-block:: text

   flat func SS core_clk max slack_ps 16.9 endpoint u_tile0/m3_position_scaled[10]$_DFFE_PP_/D
   flat func SS core_clk min slack_ps 21.0 endpoint u_matcher.g_lane[3].u_lane.select_index[2]$_DFF_P_/SI
   flat func FF core_clk min slack_ps 8.3 endpoint u_tile6/u_queue.g_entry[3].entry[9]$_DFF_P_/SI
   flat func FF axi_clk min slack_ps 15.4 endpoint u_axi_regs.g_register[21].g_byte[0].g_used.value[0]$_DFF_P_/SI
   flat shift FF core_clk min slack_ps 13.0 endpoint u_dt_feeder2.drop_full$_DFF_P_/SI
   flat shift SS core_clk min slack_ps 44.0 endpoint u_dt_feeder2.drop_full$_DFF_P_/SI
   PASS spb_top flat timing (func, shift at SS, FF, with SPEF): worst setup +16.9 ps, worst hold +8.3 ps

The worst setup lies inside tile 0 (+16.9 ps, against +15.7 ps for the tile
alone in the flow and +24.3 ps at its sign-off), and the worst hold inside tile
6 on a scan input (+8.3 ps at FF, the same as the tile alone). The input into
feeder 1's skid register that failed hold in flat-timing-1 passes now, since
every hold path has at least +21.0 ps at SS and +8.3 ps at FF: the top's clock
tree and hold repair were rebuilt, and the ECO stage repairs hold on the
extracted wires. That path's own slack was not reported separately.
