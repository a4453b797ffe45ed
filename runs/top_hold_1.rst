top-hold-1: hold buffers of the routed top by class
===================================================

The routed top of top-signoff-2 holds 17,239 hold buffers among its 78,339
cells (22.0%). ``scripts/hold_split.py`` classified each by the worst early
path through it, with the extracted wires, at SS and FF. Every buffer is bound
at FF.

.. list-table:: Before (top-signoff-2's final database)
   :header-rows: 1

   * - class
     - buffers
     - cause
   * - scan
     - 9,201
     - chains stitched by location before the tree: 2,981 of 14,415 register
       links shared a clock leaf and took no buffer, the 11,434 others took 9,222
   * - core_clk and axi_clk crossings
     - 4,639
     - 544 endpoints behind the AXI-side active set, about 8.5 buffers each
       for the 58 ps of inter-clock hold uncertainty; config_bus's data takes
       1,265 and each feeder's mask 231 to 355
   * - input ports
     - 1,254
     - appear at global route, not analysed
   * - tile outputs to top registers
     - 800
     - tile pins reached about 150 ps ahead of the top's registers at FF
   * - other core_clk paths
     - 757
     - not analysed
   * - SRAM pins
     - 558
     - not analysed
   * - axi_clk, scan enable
     - 30
     -

Clock arrivals at SS: the top's core_clk registers 231 ps (earliest) to 517 ps
(latest), mean 478 ps; the tiles' clock pins 192 to 230 ps; the SRAM pins 448
to 550 ps. With 5% derates on some 480 ps of tree, every link between leaves
costs hold margin.

The fix for the scan class is in flow/cts.tcl: once the tree is built, each
chain keeps its flops and its ports but is walked one leaf at a time. It was
tried from the placed top to global route at four threads, with no detailed
route, ECO or sign-off.

.. list-table:: Trial from the placed top (hold buffers)
   :header-rows: 1

   * - stage
     - before
     - with leaf order
   * - tree and repair, all
     - 7,635 (13.3%)
     - 4,592 (8.4%)
   * - tree and repair, scan
     - 3,563
     - 428
   * - global route repair, all
     - 15,809 (20.6%)
     - 9,323 (13.4%)
   * - global route repair, scan
     - 7,893
     - 1,070
   * - global route repair, crossings
     - 4,638
     - 5,147
   * - top setup at SS after global route
     - +37.2 ps
     - +28.2 ps

Chain lengths stay at 11,793 and 11,792 flops with the tiles' chains, and
1,169 on axi_clk; the scan shift simulation passes on both levels' re-stitched
netlists. In the tile the tree-stage hold buffers fell from 1,304 to 255.

The leaf order was then taken out of the flow again. In a build from a clean
checkout the tile's global route, after the re-ordered tree stage, ended with
16 overflows (one gcell edge over by one track at the end of the extra
iterations) and the flow stopped there, where the previous flow routes
clean. The change needs its routing effect on the tile understood first.

What remains: the crossing class needs a design change, a core-domain copy of
the active set taken once per commit, after which only the commit toggle
crosses; about 4,600 to 5,100 buffers would go. With that, the trial's counts
still leave about 4,200 buffers in about 64,700 cells (6.5%), above the 5%
aim. The input, tile-output, core_clk and SRAM classes have no fix yet. One
earlier trial overflowed one gcell near an SRAM channel at global route. None
of this has been routed in detail or signed off.
