top-place-1: the top placed with the tile's views
=================================================

The top was placed with eight copies of the placed tile's abstract and its
timing views (slow, typical and fast, each written in a session of its own),
and the ten SRAMs upright in the channels. Die 486.756 x 243.540 um (1.999:1),
channels 11.988 um, band 26.9 um, top cells at 51.4% of the free area. Nine
scan chains: chain k runs through tile k and 929 to 2,230 top flops, and chain
8 holds the 1,169 axi_clk flops.

Placed timing at the slow corner with ideal clocks and the tiles by their slow
views: WNS +56.6 ps, TNS 0, hold +30.0 ps. The worst path is the matcher's
slope refinement, ``u_matcher.refine_dpos[5]`` to
``u_matcher.g_lane[7].u_lane.lane_slope[9]``.

Not run: global route of this placement, clock tree, routing. The floorplan
check fails at this level: the top has supply pins on M1, M2, M6 and M8 as
well as M9.

.. image:: pictures/spb_placed.png
