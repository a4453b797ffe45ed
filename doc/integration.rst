Integration notes
=================

The superprimitive builder is delivered as one hardened block, ``spb_top``
(sign-off name ``spb``), with its eight fit tiles and ten SRAMs inside. Chip
integration sees the top's ports, its LEF abstract, its Liberty views, its
netlist, its parasitics, its constraints and its GDS. The fit tile
(``fit_tile``) is delivered with the same set of files, for reference and for
flat timing of the whole block.

Figures from the layouts name the run that gave them. The layouts are the tile
of tile-route-3, rebuilt after the lanes' s5_signed_delta register was declared
packed, and the top of top-route-12, rebuilt around it with the config bus
holding word 0 of a pass until the timer has shown cycle 0. signoff-9 is the
clean run of exactly these two layouts (release 1.0.4). The tile's figures marked
signoff-5 were taken on the same tile layout. The top's figures marked
top-route-7 or top-route-8 were taken on earlier tops, which have the same
floorplan, pins and power grid but an earlier clock tree and repair, and were
not taken again.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period, func
     - period, shift
     - source
   * - core_clk
     - north edge, M5, x = 268.956 um
     - 1.0 ns
     - 4.0 ns
     - board PLL
   * - axi_clk
     - north edge, M5, x = 264.540 um
     - 2.0 ns
     - 4.0 ns
     - board PLL, rising with every other rising edge of core_clk

Both clocks come from the board PLL. axi_clk must rise with every other rising
edge of core_clk, and the skew between the two pins must stay within 50 ps.
The block's constraints add that 50 ps as inter-clock uncertainty, for setup
and for hold, in both directions. axi_clk must keep running through a core
reset. In scan shift both clocks run at 250 MHz with scan_en high.

Both clock pins stand over the middle channel, between tile columns 1 and 2.
Each clock runs 119 um south on M5 down the channel to the first buffer of its
tree, at the channel's mouth on the band. axi_clk then passes eleven delay
buffers, which the tree stage adds until the mean arrival at its registers is
within 10 ps of core_clk's at SS. Every tile's core_clk pin is a sink of the
top's core_clk tree. The tile's own tree lies inside the tile and is part of
every arc of its Liberty views, so the top's timing counts it through the
views. The SRAMs' clock pins join the register tree after it is built.

In top-route-12 flat timing (``make check-flat FLAT_LEVELS=--levels``) reads
the mean clock arrival at the top's 14,310 core_clk registers as 497.1 ps at
SS and 297.2 ps at FF, and at each tile's 13,349 registers as 486.8 to 492.9
ps at SS and 291.4 to 298.9 ps at FF. Over all 121,102 core_clk registers the
mean is 490.9 ps (SS) and 295.5 ps (FF). A chip-level timer that takes the
block's port budgets from the mean over all of its registers therefore counts
from a point 6.2 ps (SS) and 1.7 ps (FF) earlier than the top's own timing,
which counts the top's registers alone. The top's repair keeps 15 ps on the
core_clk port paths for that difference (specification, Pipeline and timing),
and flat timing passes every port path of top-route-12 with the whole block's
reference, by at least 16.1 ps of hold and 53.2 ps of setup (signoff-9).

.. list-table:: Clock trees as built
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - source
   * - mean arrival of core_clk, top's registers and clock gates
     - 495.8 ps
     - 370.6 ps
     - 296.5 ps
     - top-route-12 (TT: signoff-9, registers only)
   * - mean arrival of axi_clk, top's registers and clock gates
     - 519.8 ps
     - 367.0 ps
     - 281.4 ps
     - top-route-12 (TT: signoff-9, registers only)
   * - mean arrival of core_clk, the tiles' clock pins
     - 216.4 ps
     -
     - 131.6 ps
     - top-route-12
   * - mean arrival of core_clk, the SRAMs' clock pins
     - 548.3 ps
     -
     - 325.8 ps
     - top-route-12
   * - mean insertion delay of the tile's own tree, tile's registers
     - 289.4 ps
     - 213.2 ps
     - 171.0 ps
     - signoff-5
   * - clock tree path of core_clk in the top's views, min to max
     - 408.3 to 528.4 ps
     - 309.8 to 405.3 ps
     - 254.0 to 335.2 ps
     - top-route-12
   * - clock tree path of axi_clk in the top's views, min to max
     - 448.6 to 478.1 ps
     - 326.1 to 347.6 ps
     - 254.2 to 272.8 ps
     - top-route-12
   * - clock tree path of core_clk in the tile's views, min to max
     - 244.7 to 287.1 ps
     - 179.4 to 213.9 ps
     - 142.8 to 174.3 ps
     - tile-route-3
   * - skew at the top's registers, sign-off's figure
     - 35.7 ps
     -
     -
     - signoff-9
   * - skew at the top's port registers, sign-off's figure
     - 18.4 ps
     - 14.5 ps
     - 14.1 ps
     - signoff-9
   * - clock slew at the top's registers, worst pin
     -
     - 41.9 ps
     -
     - signoff-9
   * - skew at the tile's registers
     - 24.5 ps
     -
     -
     - signoff-5
   * - skew at the tile's port registers, worst corner
     - 10.7 ps
     -
     -
     - signoff-5
   * - clock slew at the tile's registers, worst pin
     -
     - 43.3 ps
     -
     - signoff-5

The top's arrivals are those that ``make check-hold-split`` reports for the
routed top with its SPEF, at SS and FF only. Each is taken midway between the
mean early and the mean late arrival of its pins, which carry the 5% derates.
Unlike the sign-off's clock figures, it counts the clock gates with the
registers. The spread between the tiles' pins is the latest late arrival
less the earliest early one. The clock tree paths are those that the Liberty
views carry (rising edge, 0 ps slew at the clock pin), which a chip-level
timer reads as the block's insertion delay. The tile's figures come from the
tile's report of signoff-5.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - domain
     - minimum low time
     - resets
   * - core_rst_n
     - north edge, M7, x = 282.256 um
     - core_clk
     - 16 core_clk cycles
     - timer, feeders, readers, tiles, matcher, output, counters, config bus
   * - axi_rst_n
     - north edge, M7, x = 252.496 um
     - axi_clk
     - 8 axi_clk cycles
     - AXI slave and configuration registers

Both resets are active low and asynchronous at the pins. Each enters a
two-stage synchronizer in its own domain and acts synchronously from then on.
The wire from each pin to its synchronizer's first stage is bounded to 400 ps
in the constraints, and the pins have no hold relation to either clock. The
tile's core_rst_n is synchronous, driven by the top's reset distribution, and
is never a chip pin. The minimum lengths and the outputs' behaviour during
reset are given in the interface specification's Resets section.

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
BC0_CROSSING. Hits must be transferred at the pins within ``LAG - 2``
crossings of their time, and clusters within ``LAG - 3``. Later words may be
dropped as late.

Configuration changes
---------------------

Configuration may be changed at any time. The new set reaches the tiles within
two passes of the commit (18 crossings) and takes effect at a crossing
boundary, never within a crossing. The lag takes effect only at the next core
reset.

Pin map
-------

The block of top-route-7 is 533.628 um by 268.920 um. Every signal pin lies on
the die edge. The positions below are pin centres along the edge, read from the
PINS section of the routed DEF of top-route-7, where the top's pin script
(``flow/spb/pins.tcl``) placed them. The hand-off LEF carries the same 536
signal pins on the same layers and at the same places.

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
     - position (um)
   * - south
     - M7
     - dt_data, dt_valid and dt_ready, streams k and k+4 under tile column k
     - 272
     - 82.640 to 450.960
   * - south
     - M7
     - rpc_data, rpc_valid and rpc_ready, stream 0 west and stream 1 east of the middle channel
     - 68
     - 245.904 to 287.760
   * - south
     - M5
     - bc0
     - 1
     - 266.844
   * - north
     - M7
     - s_axi_* (AXI4-Lite slave)
     - 106
     - 139.408 to 250.896
   * - north
     - M7
     - axi_rst_n
     - 1
     - 252.496
   * - north
     - M5
     - axi_clk, core_clk
     - 2
     - 264.540, 268.956
   * - north
     - M7
     - core_rst_n
     - 1
     - 282.256
   * - north
     - M7
     - sp_data, sp_ready, sp_valid
     - 66
     - 283.408 to 394.128
   * - west
     - M6
     - scan_en, and scan_in and scan_out of chains 0, 1, 4, 5 and 8
     - 11
     - 123.600 to 145.360
   * - east
     - M6
     - scan_in and scan_out of chains 2, 3, 6 and 7
     - 8
     - 123.984 to 145.040

The middle channel runs from x = 260.832 um to 272.832 um. The supply pins are
the M9 straps, 98 of VDD and 99 of VSS, each 1.6 um wide and running from
y = 1.071 um to 267.849 um (see Power grid). The 514 pins on M7 stand at the
die edge in the 1.08 um strips between the edge and the tile rows, where the
grid script closes M1 to M6 to signals over the tile columns. The router
reaches these pins on M7, as the floorplan check allows (see Floorplan and scan
check in the measurements document).

In its own frame the tile has its 184 signal pins on its north edge, on M5,
from x = 1.644 um to 123.132 um, with core_clk at 62.220 um (routed DEF of
tile-route-3). Its supply pins are 22 M6 straps of each net that run across
its core, from x = 1.080 um to 123.336 um. The top places T0 to T3 in N at
y = 1.080 um and T4 to T7 in FS at y = 148.192 um, so that every tile's pins
face the band of 27.464 um between the rows. The channels between tile columns
are 12.000 um, 12.000 um and 11.952 um wide as placed, from west to east
(11.988 um in the floorplan's plan).

Port budgets
------------

Port budgets count from the mean clock arrival at the registers, so an
external path sees the block's insertion delay only through the budget. Every
minimum delay is 0 ns. Inputs are driven by a BUFx2_ASAP7_75t_R, and every top
output carries 4 fF (2 fF at a tile output). The budgets are those of
``constraints/spb/interface.sdc``, which both modes read. In the hand-off
constraints of top-route-12 the core_clk budgets count from the clock pin of
``u_dt_feeder0.u_fifo.g_entry[4].value[7]`` and the axi_clk budgets from that
of ``u_axi_regs.g_register[23].g_byte[1].g_used.value[3]``, the registers
nearest the mean arrival at SS.

.. list-table:: Top port budgets
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - dt_valid, dt_data, rpc_valid, rpc_data, bc0, sp_ready
     - core_clk
     - 500 ps
     -
   * - dt_ready, rpc_ready, sp_valid, sp_data
     - core_clk
     -
     - 450 ps
   * - s_axi_* inputs and outputs
     - axi_clk
     - 800 ps
     - 800 ps
   * - core_rst_n, axi_rst_n
     - core_clk, axi_clk
     - 0 ps from the clock's edge, 400 ps to the first synchronizer stage
     -
   * - scan_en, scan_in[7:0], scan_out[7:0]
     - core_clk
     - 300 ps
     - 300 ps
   * - scan_in[8], scan_out[8]
     - axi_clk
     - 300 ps
     - 300 ps

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - constraints
     - periods
     - scan_en
   * - func
     - ``constraints/spb/func.sdc``
     - core_clk 1.0 ns, axi_clk 2.0 ns
     - held at 0
   * - shift
     - ``constraints/spb/shift.sdc``
     - both clocks 4.0 ns
     - held at 1

Setup uncertainty is 30 ps and hold uncertainty 8 ps on each clock, with 80 ps
and 58 ps between the two clocks. Derates are 5% early and late, and 10% on
the SRAMs, which have a typical view only. Every tile port has a budget of
300 ps at the tile, which leaves 670 ps inside the tile
(``constraints/fit_tile/interface.sdc``). The tile's hand-off constraints count
its budgets from the clock pin of ``g_lane[0].u_lane.g_class[2].best[33]``.

Power grid
----------

.. list-table:: Top grid (``flow/spb/pdn.tcl``)
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails
     - 0.018
     - row pitch
   * - M5
     - strap pairs in the band and channels, placed in the widest gap between the tiles' clock pins
     - 0.12
     - 2.7
   * - M6
     - straps in the band and channels
     - 0.288
     - 5.4
   * - M7
     - straps over the whole die, joined to the tiles' M6 pins
     - 0.544
     - 5.4
   * - M8
     - mesh
     - 1.6
     - 5.4
   * - M9
     - mesh and supply pins
     - 1.6
     - 5.4

The SRAMs have M5 straps of their own across their M4 pins, tied to the core's
M6. The tile's grid has rails on M1 and M2, M5 straps at a 4.32 um pitch and
M6 straps of 0.288 um at a 5.376 um pitch, which are its supply pins
(``flow/fit_tile/grid.tcl``).

The block is fed through its M9 straps alone. The grid script lays a
checkerboard of 16 um bumps at a 40 um pitch over the die, 13 columns by 7
rows, and takes three feed points on each M9 strap of the bump's net beneath
each bump. On the floorplan of top-route-7 that gives 91 bumps (46 on VDD, 45
on VSS) and 810 points, 414 on VDD and 396 on VSS. The top's sign-off
configuration carries the same 810 points under ``[power]``
(``signoff/spb.toml``), and the comparison of ``make check-power-sources``
found them equal to the floorplan's.

The static drop is at most 3% per rail across both levels, split as 1.0% in the
tile and 2.0% at the top. Each SRAM counts as 3 mW in the drop analysis.

.. list-table:: Static IR drop
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - source
   * - fit_tile
     - 1.0%
     - 0.32% (2.21 mV)
     - 0.30% (2.09 mV)
     - signoff-5, supplies ideal at the tile's 22 M6 pins of each net
   * - spb_top
     - 2.0%
     - 0.62% (4.37 mV)
     - 0.64% (4.49 mV)
     - signoff-9, supplies ideal at the 810 feed points

The two levels are analysed apart, each with ideal supplies at its own
pins, so the sum of the two figures is an estimate of the drop from a bump to
a tile cell.

Scan
----

Scan is full, with one chain set per clock domain. ASAP7's scan flop has only
an inverted output, so each flop inverts the shifted bit. No chain ends on a
synchronizer's first stage. The chains are stitched by location after global
placement (``flow/scan_stitch.tcl``). Once the clock tree stands, the top's
chains keep their flops but walk them leaf by leaf, with each chain's last flop
kept last (``flow/cts.tcl``). Each tile's two chains run in series inside top
chain k.

.. list-table:: Top chains (top-route-12)
   :header-rows: 1

   * - chain
     - clock
     - ports
     - length (flops)
     - contents
   * - 0 to 4, 6, 7
     - core_clk
     - scan_in[k], scan_out[k]
     - 15,137
     - both chains of tile k (13,349 flops) and 1,788 of the top's core_clk flops
   * - 5
     - core_clk
     - scan_in[5], scan_out[5]
     - 15,133
     - both chains of tile 5 and 1,784 of the top's core_clk flops
   * - 8
     - axi_clk
     - scan_in[8], scan_out[8]
     - 1,170
     - the top's axi_clk flops

The top's lengths are those of the stitch stage's log, and the scan shift
simulation passes every bit through each chain of the routed netlist. The
tile's two core_clk chains (scan_in[1:0],
scan_out[1:0]) hold 6,675 and 6,674 of its 13,349 flops in the routed netlist
of tile-route-3. Every register of the block is a scan flop, 15,470 at the
top and 13,349 in each tile. scan_en reaches every scan flop through a buffer tree
and must be high for the whole shift. Both clocks shift at 250 MHz, and
scan_in and scan_out have 300 ps budgets against their chain's clock.

Views
-----

``make handoff`` copies the views of both levels into ``build/handoff``, with a
manifest, the output of the views check and the files' SHA-256 sums. The views
there now were made from the final databases of tile-route-3 and
top-route-12, whose sums the manifest records, and the views check found no
fault at either level. Each Liberty view is written in a session that loads
only its own corner's libraries (``make tile-views`` and ``make top-views``,
``flow/views.tcl``), and from
constraints without input drivers, since a driver on the clock port would
count into every arc. The session stops if another corner's library or a
driving cell is present. The views check then compares each view's nominal
conditions with its corner, the clock-to-output of one output across the
corners, the LEF's pins with the Liberty's, and each mode's constraints, and
looks for the cell in the SPEF and the netlist.

.. list-table::
   :header-rows: 1

   * - file (per level)
     - corner or mode
     - made by
   * - ``CELL.gds``
     -
     - the routed DEF streamed with the cells' GDS, and at the top the tile's,
       with the pin shapes drawn again on the drawing datatype. The SRAMs are
       empty cells.
   * - ``CELL.lef``
     -
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - ``CELL_SS.lib``, ``CELL_TT.lib``, ``CELL_FF.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - ``write_timing_model``, one corner a session, from the functional
       constraints with scan_en free, propagated clocks and the SPEF
   * - ``CELL.v``
     -
     - ``write_verilog`` of the final database, taps and fill left out
   * - ``CELL.spef``
     - one RC set
     - ``extract_parasitics`` with the platform's extraction rules, which
       serve SS, TT and FF alike
   * - ``CELL_func.sdc``, ``CELL_shift.sdc``
     - func, shift
     - ``write_sdc`` of the mode's constraints behind the tree, with
       propagated clocks, the input drivers and scan_en held

The Liberty views carry the scan arcs, since scan_en is left free when they
are written. The setup check on scan_en is written as a single-cycle check,
although the flow treats scan_en as a four-cycle path. In the mode
constraints, the registers that port budgets count from were chosen at the
slow corner.

.. list-table:: Clock-to-output at the first table entry (0 ps clock slew, least load), ``build/handoff/checks.txt`` of the layouts of tile-route-3 and top-route-12
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - fit_tile, core_clk to seg_valid
     - 448.6 ps
     - 319.7 ps
     - 244.5 ps
   * - spb_top, core_clk to sp_valid
     - 681.4 ps
     - 504.1 ps
     - 401.8 ps

.. list-table:: Which view each consumer reads
   :header-rows: 1

   * - consumer
     - reads
   * - the top's synthesis
     - the tile's SS Liberty view
   * - the top's layout
     - the tile's LEF, and its Liberty view at each corner that a stage
       loads (SS alone up to placement, SS and FF from the clock tree on)
   * - the top's sign-off
     - the top's GDS flat, with the tile's GDS merged in, for DRC and LVS;
       the tile's LEF, GDS and SS, TT and FF Liberty views as a hardened
       block for timing, which therefore leaves out paths inside the tiles
   * - the project's flat timing (``make check-flat``)
     - both levels' netlists, the top's SPEF and the tile's SPEF once for each
       tile instance
   * - chip integration
     - the top's files under ``build/handoff/spb``

Open items
----------

No item is pending on sign-off. The die areas of both levels, grown with the
best segment per fitted crossing, are within the specification's limits: the
tile is 14,886.1 um2 of 14,900 and the top 143,503 um2 of 143,620.

These figures have not been taken on the final layouts:

- The arrival at the tiles' and the SRAMs' clock pins at TT. The top's
  arrivals by class are taken at SS and FF only.

Flat timing (``make check-flat``) passes on these layouts: worst setup +16.4 ps
at SS inside tile 1 and worst hold +8.0 ps at FF inside tile 4, and every port
path at least +16.1 ps of hold and +53.2 ps of setup (signoff-9). The port budgets
there count from the whole block's mean clock arrival, as chip integration
will time the block. The scan shift simulation passed on the routed netlists of both
levels, and the floorplan check passed on the routed top. The ready outputs
of the routed top read unknown in cycles 3 and 4 of the power-up reset in
four-state netlist runs from an unknown start (signoff-9's power check). This is pessimism of the cell models at the feeders' root clock
gates, whose enables are known from cycle 4, and the runs from a known start
pass the bench, as the interface specification's Resets section gives (see
Idle against full-load power in the measurements document).

The hand-over figures are gathered in the Hand-over figures page.
