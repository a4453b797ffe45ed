top-route-6: hold buffers taken out where repair padded past its margin
========================================================================

The top of top-route-5 carried 6,068 hold buffers among 65,298 cells (9.3%,
aim 5%). The classification of ``make check-hold-split`` also gives, for each
buffer, the worst hold slack at FF of the paths through it on the routed
layout with its SPEF. Of the 6,068, 5,778 stood on paths with more than 30 ps
of hold slack, against a repair margin of 10 ps, so most of them were not
needed where they stood.

Cause
-----

The tree stage and the global-route stage were run again from the same
databases with a probe around the hold repair (8 threads, as the flow). Before
global route's hold repair 351 ends were under the 10 ps margin, with the
worst at -0.1 ps. The repair then added 3,800 buffers, about eleven for each
end. One end, ``u_matcher.g_collector[1].data[51]``, fed by tile 1's
``seg_data[55]``, stood at +2.0 ps before the repair and at +73.6 ps after it,
with five new buffers in a row. The tree stage's repair does the same on a
smaller scale. The earlier reading of the tile-output class, that the tiles' clock pins hang
too shallow, holds for a few dozen ends only: in a tree stage run without hold
repair (4 threads), the worst hold at FF from each tile's outputs ranged from
-3.7 to +29.9 ps, with 57 ends under the margin. Those ends are the
collectors and counters behind clock gates, clocked some 210 ps after the
tiles' pins at FF, against the tile's own tree of 144 to 170 ps.

Fix
---

After each hold repair of the tree and global-route stages, the top takes out
again every hold buffer whose worst path keeps the margin plus 2 ps once the
buffer's own delay is subtracted, at SS and at FF, one buffer at a time with
the timing updated after each (``flow/hold_buffers.tcl``, on with
``hold_buffer_recovery`` in the top's settings; the tile keeps its buffers).
The pass took 15 s at global route. Each candidate is judged on its worst path
across all clock groups: a first version took the first group's path only,
removed buffers on the AXI read address into the counters, and left hold
misses of -34.6 ps at the tree stage, which the sorted query cured.

.. list-table:: Hold buffers by stage
   :header-rows: 1

   * - stage
     - top-route-5
     - top-route-6
   * - tree: added, taken out
     - 1,407, 0
     - 1,407, 359
   * - global route: added, taken out
     - 4,462, 0
     - 4,501, 3,683
   * - ECO: added
     - 199
     - 703
   * - routed top
     - 6,068 of 65,298 (9.3%)
     - 2,751 of 62,281 (4.4%)

.. list-table:: Hold buffers by class (make check-hold-split, routed top with SPEF)
   :header-rows: 1

   * - class
     - top-route-5
     - top-route-6
   * - tile outputs to top registers
     - 2,642
     - 605
   * - SRAM pins
     - 944
     - 490
   * - input ports
     - 777
     - 619
   * - scan
     - 769
     - 632
   * - other core_clk
     - 740
     - 268
   * - crossings
     - 150
     - 107
   * - axi_clk, output ports, scan enable
     - 46
     - 30

.. code-block:: text

   cells 62281 hold buffers 2751 (4.4%), limit 5%
   PASS hold buffers 2751 of 62281 cells (4.4%, limit 5%)

The ECO stage, whose hold repair is left as it was, now adds 703 buffers where
it added 199, since global route hands it ends nearer the margin. The routed
top's final report: setup +13.3 ps at SS (+19.2 before), hold +13.1 ps at FF
(+13.3), router violations 0. Die, core, band and channels are those of
top-route-5. The tile was rebuilt by the same flow and did not change (its
views were equal, so the top's synthesis was not run again).

Not done: the ECO stage's own padding is not taken out, since removing a
buffer from a routed net needs that net routed again. The figures here are the
flow's own; the sign-off run of this layout is signoff-4.

.. image:: pictures/spb_signals_6.png
