flat-timing-3: the port reference of the whole block
====================================================

In signoff-5 flat timing failed hold at FF on one input port path, while the
top's own sign-off passed it:

.. code-block:: text

   func FF core_clk hold -1.3 ps at u_dt_feeder0.u_skid.skid_data[11]$_DFF_P_/D
   FAIL spb_top flat timing (func, shift at SS, FF, with SPEF): worst setup +13.1 ps, worst hold -1.3 ps

The port budgets count from a reference register whose clock arrival is
nearest the mean over every core_clk register. In the top's own timing the
tiles are timing views, so the mean counts the top's 14,309 registers. In
the flat netlist it counts all 121,101, of which 106,792 are the tiles'. The
reference of the failing path was ``u_tile0/g_lane[0].u_lane.g_class[1].best[101]``
at 276.7 ps (early), where the top's own timing put it 13.2 ps later.

Cause
-----

The mean and spread of clock arrival were read on the routed layouts of
top-route-7 and tile-route-3, one sta session a corner, with each tile's SPEF
by instance path (early and late averaged, as the port budgets take them):

.. list-table:: Clock arrival at core_clk's registers, top-route-7
   :header-rows: 1

   * - corner
     - top's registers
     - each tile's registers
     - all registers
   * - SS
     - 507.0 ps, spread 4.4 ps
     - 490.2 to 492.8 ps, spread 4.0 ps
     - 493.0 ps
   * - FF
     - 308.4 ps, spread 4.4 ps
     - 296.2 to 298.9 ps, spread 3.1 ps
     - 298.5 ps

The tiles' registers come earlier than the top's at both corners, by 14.2 to
16.8 ps at SS and 9.5 to 12.2 ps at FF, about 3% of the arrival at each, so the
two levels do not drift apart across corners: the offset scales with the
delays. The top's core_clk tree takes each tile's clock pin as one sink, and
behind the pin the tile's own tree adds some 273 ps at SS (pins at a mean of
218.3 ps in the top's routed timing, registers at 490.2 to 492.8 ps in the
flat run). The integration notes had put the tiles' registers 2.0 ps after
the top's at SS by adding the tile's own tree as the tile's sign-off reports
it, 289.4 ps. That figure is taken with the driving cell that the tile's
constraints set at its clock port (a BUFx2), where in the block a tree buffer
drives the pin; the two figures were not reconciled further.

Moving the tiles' clocks later by ECO would shift setup and hold on every
path between the top's registers and the tiles', which the top would then
repair again, to correct an offset that lies within the tree's skew target of
30 ps.
The difference is therefore treated as inherent to the two references, and
the top's repair keeps it as a margin on the port paths: 15 ps more hold on
core_clk's inputs and 15 ps more setup on its outputs, the larger difference
(14.0 ps at SS) and 1 ps for the reference register's distance from its
mean. The margin is a flow setting (``port_margin`` in the top's settings),
read by the constraints only when the flow sets it, so sign-off and the
timing views keep the specification's budgets. The specification's Pipeline
and timing section gives the derivation.

The flat check itself was changed in two ways. It read the constraints before
the parasitics, so the reference register was chosen on unwired arrivals (at
SS a top register 5.3 ps after the mean); it now reads the SPEF first, as
sign-off does. On the old layouts that moved the failing path from -1.3 to
-1.6 ps at FF. It also prints the mean arrival of each group of registers and
the worst setup and hold of the port paths on their own.

After
-----

The top was rebuilt from synthesis with the margin (top-route-8, 8 minutes 25
seconds on 8 threads); the tile is unchanged. ``make check-flat``:

.. code-block:: text

   func FF core_clk hold +8.0 ps at u_tile0/g_lane[1].u_lane.s2_wire[11]$_DFF_P_/SI
   func FF core_clk setup +228.0 ps at u_output.latency_largest[3]$_DFFE_PP_/D
   func SS core_clk hold +22.0 ps at u_tile1/u_config.vs20[2]$_DFF_P_/SI
   func SS core_clk setup +16.4 ps at u_tile0/g_lane[2].u_lane.s1_wire[16]$_DFF_P_/D
   shift FF core_clk hold +11.8 ps at u_counters.address[11]$_DFF_P_/D
   shift SS core_clk hold +33.1 ps at column_rst_n[5]$_DFF_P_/SI

The port paths on their own, from the same layouts in signoff-6's own checks
(func mode):

.. code-block:: text

   ports func SS max from slack_ps 51.8 endpoint u_output.u_output_gate.u_icg/ENA
   ports func SS max to slack_ps 159.2 endpoint scan_out[5]
   ports func SS min from slack_ps 29.3 endpoint u_dt_feeder0.u_skid.skid_data[21]$_DFF_P_/D
   ports func SS min to slack_ps 153.2 endpoint scan_out[7]
   ports func FF max from slack_ps 228.0 endpoint u_output.latency_largest[3]$_DFFE_PP_/D
   ports func FF max to slack_ps 339.8 endpoint sp_valid
   ports func FF min from slack_ps 14.4 endpoint u_axi_regs.write_data[28]$_DFFE_PP_/D
   ports func FF min to slack_ps 69.8 endpoint scan_out[7]

.. list-table:: Before and after
   :header-rows: 1

   * - item
     - top-route-7
     - top-route-8
   * - worst hold, func FF
     - -1.3 ps (input port)
     - +8.0 ps (inside tile 0)
   * - worst setup, func SS
     - +13.1 ps
     - +16.4 ps
   * - mean arrival, top's and all registers, SS
     - 507.0 and 493.0 ps (14.0 apart)
     - 519.5 and 504.6 ps (14.9 apart)
   * - mean arrival, top's and all registers, FF
     - 308.4 and 298.5 ps (9.9 apart)
     - 308.5 and 303.0 ps (5.5 apart)

The tree was built anew on the new placement, and its difference at SS
(14.9 ps) comes within 0.1 ps of the margin. A later layout whose difference
passes the margin fails flat timing and does not go unseen.
