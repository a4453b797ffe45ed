Integration notes
=================

The superprimitive builder is delivered as one hardened block, ``spb_top``
(sign-off name ``spb``), with its eight fit tiles and ten SRAMs inside. Chip
integration sees the top's ports, its LEF abstract, its Liberty views, its
netlist, its parasitics, its constraints and its GDS. The fit tile
(``fit_tile``) is delivered with the same set of files, for reference and for
flat timing of the whole block.

Figures from the layouts name the run that gave them. They are those of the
top of top-route-4, signed off in top-signoff-2, and of the tile of
tile-route-2, signed off in tile-signoff-2. Both layouts are being reworked for
the top's 52% partition, and the figures listed under Figures to refresh must
be read again from the new runs.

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
     - north edge, M5, x = 254.028 um
     - 1.0 ns
     - 4.0 ns
     - board PLL
   * - axi_clk
     - north edge, M5, x = 249.756 um
     - 2.0 ns
     - 4.0 ns
     - board PLL, rising with every other rising edge of core_clk

Both clocks come from the board PLL. axi_clk must rise with every other rising
edge of core_clk, and the skew between the two pins must stay within 50 ps.
The block's constraints add that 50 ps as inter-clock uncertainty, for setup
and for hold, in both directions. axi_clk must keep running through a core
reset. In scan shift both clocks run at 250 MHz with scan_en high.

Each clock enters in the middle channel on M5 and runs as a trunk to the
centre of the band between the tile rows. Every tile's core_clk pin is a sink
of the top's core_clk tree. The tile's own tree lies inside the tile and is
part of every arc of its Liberty views, so the top's timing counts it through
the views. The SRAMs' clock pins join the register tree
after it is built. Sign-off of the top counts only the top's own registers,
and the skew between a tile's registers and the top's is seen in flat timing
alone (see Flat timing in the measurements document).

.. list-table:: Clock trees as built
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - source
   * - mean insertion delay, core_clk, top's registers
     - 449.2 ps
     - 335.1 ps
     - 271.7 ps
     - top-signoff-2
   * - mean insertion delay, axi_clk, top's registers
     - 481.2 ps
     - 335.1 ps
     - 251.7 ps
     - top-signoff-2
   * - skew at the top's registers
     - 57.0 ps
     -
     -
     - top-signoff-2
   * - skew at the top's port registers, worst corner
     -
     -
     - 22.3 ps
     - top-signoff-2
   * - clock slew, worst pin
     -
     - 38.9 ps
     -
     - top-signoff-2
   * - mean insertion delay, core_clk, tile's registers
     - 255.6 ps
     - 187.3 ps
     - 149.4 ps
     - tile-signoff-2
   * - skew at the tile's registers
     - 21.6 ps
     -
     -
     - tile-signoff-2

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
     - north edge, M7, x = 267.280 um
     - core_clk
     - 16 core_clk cycles
     - timer, feeders, readers, tiles, matcher, output, counters, config bus
   * - axi_rst_n
     - north edge, M7, x = 237.648 um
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
BC0_CROSSING. Hits must reach the pins within ``LAG - 2`` crossings of their
time, or they are dropped as late.

Configuration changes
---------------------

Configuration may be changed at any time. The new set reaches the tiles within
two passes of the commit (18 crossings) and takes effect at a crossing
boundary, never within a crossing. The lag takes effect only at the next core
reset.

Pin map
-------

The block of top-route-5 is 534.060 um by 268.920 um. Every signal pin lies on
the die edge. The positions below are pin centres along the edge from the
routed DEF of the earlier layout top-route-4 (504.036 um by 256.500 um), as
placed by the top's pin script (``flow/spb/pins.tcl``); the script places them
by the same rules on the wider die, but the table has not been regenerated
from top-route-5.

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position (um)
   * - south
     - M7
     - dt_data, dt_valid and dt_ready, streams k and k+4 under tile column k
     - 75.728 to 428.304
   * - south
     - M7
     - rpc_data, rpc_valid and rpc_ready, stream 0 west and stream 1 east of the middle channel
     - 231.184 to 272.784
   * - south
     - M5
     - bc0
     - 251.964
   * - north
     - M7
     - s_axi_* (AXI4-Lite slave)
     - 131.344 to 236.176
   * - north
     - M7
     - axi_rst_n
     - 237.648
   * - north
     - M5
     - axi_clk, core_clk
     - 249.756, 254.028
   * - north
     - M7
     - core_rst_n
     - 267.280
   * - north
     - M7
     - sp_data, sp_ready, sp_valid
     - 268.496 to 371.728
   * - west
     - M6
     - scan_en; scan_in and scan_out of chains 0, 1, 4, 5 and 8
     - 111.056 to 145.680
   * - east
     - M6
     - scan_in and scan_out of chains 2, 3, 6 and 7
     - 111.632 to 145.104

The supply pins VDD and VSS are the M9 straps (see Power grid). The 514 pins
on M7 stand at the die edge in the 1.08 um strips between the edge and the tile
rows, outside the tiles' outlines (an open item).

In its own frame the tile has all its signal pins on its north edge, on M5,
from x = 1.596 um to 115.692 um, with core_clk at 58.524 um. Its supply pins
are M6 straps that run its full width. The top places T0 to T3 in R0 and T4
to T7 mirrored, so that every tile's pins face the band.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers, so an
external path sees the block's insertion delay only through the budget. Every
minimum delay is 0 ns. Inputs are driven by a BUFx2_ASAP7_75t_R, and every top
output carries 4 fF (2 fF at a tile output). The budgets are those of
``constraints/spb/interface.sdc``, which both modes read.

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
(``constraints/fit_tile/interface.sdc``).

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
     - strap pairs in the band and channels, placed between the tiles' clock pins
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
checkerboard of 16 um bumps at a 40 um pitch, and takes three feed points on each M9 strap of the bump's net beneath each bump. That
gives 810 points, 414 on VDD and 396 on VSS, which the top's sign-off
configuration carries under ``[power]`` (``signoff/spb.toml``).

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
     - 0.16% (1.13 mV)
     - 0.12% (0.84 mV)
     - tile-signoff-2, supplies ideal at the tile's M6 pins
   * - spb_top
     - 2.0%
     - 0.75% (5.23 mV)
     - 0.67% (4.67 mV)
     - top-signoff-2, supplies ideal at the 810 feed points

The two levels were analysed apart, each with ideal supplies at its own
pins, so the sum of the two figures is an estimate of the drop from a bump to
a tile cell.

Scan
----

Scan is full, with one chain set per clock domain. ASAP7's scan flop has only
an inverted output, so each flop inverts the shifted bit. No chain ends on a
synchronizer's first stage. The chains are stitched by location after global
placement (``flow/scan_stitch.tcl``), and the floorplan check traces them in
the layout (``make check-floorplan-top``, top-route-4).

.. list-table:: Top chains
   :header-rows: 1

   * - chain
     - clock
     - ports
     - length (flops)
     - contents
   * - 0 to 7
     - core_clk
     - scan_in[k], scan_out[k]
     - 11,793 (chain 7 11,792)
     - both chains of tile k and a share of the top's core_clk flops
   * - 8
     - axi_clk
     - scan_in[8], scan_out[8]
     - 1,169
     - the top's axi_clk flops

The tile has two core_clk chains (scan_in[1:0], scan_out[1:0]) holding its
10,136 flops, which the scan shift simulation traced on the layout of
tile-route-2 (own-checks-2). scan_en reaches every scan flop through a buffer
tree and must be high for the whole shift. Both clocks shift at 250 MHz, and
scan_in and scan_out have 300 ps budgets against their chain's clock.

Views
-----

``make handoff`` copies the views of both levels into ``build/handoff``, with a
manifest, the output of the views check and the files' SHA-256 sums. Each
Liberty view is written in a session that loads only its own corner's
libraries, and from constraints without input drivers, since a driver on the
clock port would count into every arc. The session stops if another corner's
library or a driving cell is present. The views check then compares each
view's nominal conditions with its corner, the clock-to-output of one output
across the corners, the LEF's pins with the Liberty's, and each mode's
constraints.

.. list-table::
   :header-rows: 1

   * - file (per level)
     - corner or mode
     - made by
   * - ``CELL.gds``
     -
     - the routed DEF streamed with the cells' GDS, and at the top the tile's;
       the SRAMs are empty cells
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

.. list-table:: Clock-to-output at the first table entry (0 ps clock slew, least load), ``build/handoff/checks.txt`` of the layouts of tile-signoff-3 and top-route-5
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - fit_tile, core_clk to seg_valid
     - 409.8 ps
     - 288.7 ps
     - 218.4 ps
   * - spb_top, core_clk to sp_valid
     - 748.0 ps
     - 555.5 ps
     - 445.5 ps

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

Figures to refresh
------------------

Once the rework's layouts are routed and signed off, these must be read again
and the run names changed:

- the clock pin positions and every position in the pin map, from the new
  routed DEF;
- the clock tree table, from the new sign-off runs of both levels;
- the static IR drop table and the feed point count, from the new sign-off run
  and ``make check-power-sources``;
- the chain lengths, from ``make check-floorplan-top`` and ``make
  check-scan-shift``;
- the clock-to-output table, from ``build/handoff/checks.txt`` after ``make
  handoff``;
- the block's outline, here 534.060 um by 268.920 um (top-route-5).

Open items
----------

``signoff/pending`` lists every open item with its figure. Those that touch
integration are the die areas of both levels against their locked goals (the
tile 14,899.0 um2 against 12,361, the top 143,619 um2 against 121,300, both
grown with the best segment per fitted crossing), the idle power of the whole
block, and the hold buffers at the top (9.3% of its cells). The clock tables
above come from the sign-off runs of the earlier layouts and the pin table from
top-route-4. The hand-over figures
that are not yet measured are listed in the generated hand-over page.
