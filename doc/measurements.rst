Measurements
============

The sign-off command judges most of the design. The scripts below measure what
it leaves out. Each prints its figures and then one result line that starts
with PASS or FAIL, and exits with 0 on a pass, 1 on a failed limit and 2 when it
cannot measure: a missing or unreadable input, a line it cannot parse, or a
tool that stops early. Each has a test that feeds it a damaged input and must
see it fail.

.. list-table::
   :header-rows: 1

   * - script
     - measures
     - limit
     - test
   * - ``scripts/floorplan_check.py``
     - floorplan, layers, starting utilization and scan chains of a level
     - the rules of the specification's Floorplan and Clocks sections
     - ``scripts/test_floorplan_check.py``
   * - ``scripts/vt_share.py``
     - share of SLVT cells in a placed or final layout
     - 32% of the cells
     - ``scripts/test_vt_share.py``
   * - ``scripts/loop_slack.py``
     - setup and hold slack from and to the best-segment registers, per corner
     - no negative slack at SS and FF
     - ``scripts/test_loop_slack.py``
   * - ``scripts/flat_timing.py``
     - flat timing of the top with every tile copy, per clock, mode and corner
     - no negative slack
     - ``scripts/test_flat_timing.py``
   * - ``scripts/scan_shift.py``
     - a random pattern shifted through every chain of a stitched netlist
     - every bit out as it went in
     - ``scripts/test_scan_shift.py``
   * - ``scripts/reset_x.py``
     - control outputs after both resets, from an unknown start
     - no X or Z once reset has acted
     - ``scripts/test_reset_x.py``
   * - ``scripts/power_windows.py``
     - idle against full-load standard-cell power of a tile
     - 15%
     - ``scripts/test_power_windows.py``
   * - ``scripts/power_sources.py``
     - the feed points in the top's sign-off configuration against those its
       floorplan lays
     - equal, point by point
     - ``scripts/test_power_sources.py``

Floorplan and scan check
------------------------

The check reads a level's DEF with the LEF of every master. Signal pins must sit
on the edges that the Floorplan section gives, and no pin or wire may lie above
the level's top signal layer: M6 in the tile, M7 at the top, where M7 may only
run over a tile. Supply pins stand on M6 in the tile, on the M6 tracks as placed
and as mirrored, and on M9 alone at the top, where supply wiring may use M8 and
M9.

At the top, T0 to T3 must stand in one row, west to east and in orientation N,
and T4 to T7 above them in FS. Each channel between tile columns is at most
12 um wide. Each SRAM stands upright (N or FN) in the channel of the SRAM places
table, in order from the band outward, the first one beside the band, and its
pins face the side that the table gives. The side comes from the SRAM's LEF
pins turned by the orientation.

The starting utilization is read from the floorplan's DEF, before the scan swap.
The tile's cells over its rows' area must be within one point of 58%. The top's
cells over its free area must be within two points of 52%. The free area is the
rows' bounding box less the tiles, the SRAMs with their 1 um halos and the
channel lengths beyond the SRAMs. The flow's own setting must state the same
figure.

Each chain is traced from its ``scan_in`` through buffers, inverters and the
scan flops' SI and QN pins, and through a tile from its ``scan_in[i]`` to its
``scan_out[i]``. A chain must end at its ``scan_out``, and every scan flop must
stand in exactly one chain. Each flop's clock is traced back through buffers and
clock gates to a port: every flop of a chain must belong to the chain's domain
(core_clk for chains 0 to 7, axi_clk for chain 8 at the top). Chain k of the top
must pass both chains of tile k, whose lengths come from the tile's own DEF. No
chain may end on a synchronizer's first stage. The chains of one domain are
balanced when the longest and the shortest differ by at most 2%. ``scan_en``
must reach every SE pin through buffers and an even number of inverters.

The self-test passes a good layout of each level and damages copies of it: a
pin moved, a chain cut, a supply pin shifted or moved to another layer, a
scan enable dropped, a wire on a forbidden layer, a flop clocked from logic,
rows or cells taken away, a setting changed, a tile turned, an SRAM turned,
mirrored or moved, and a chain that ends on a synchronizer. A damage counts as
caught only if it brings a fault that the good layout does not have.

SLVT share
----------

Cells are counted by the flavour suffix of their master. Taps, fill and decap
cells are left out, and so are macros named on the command line. Any other
master that is not a kit cell stops the count.

Best-segment loop
-----------------

The loop is timed by OpenROAD from the level's DEF, one session a corner, with
the functional constraints. Wires come from the SPEF where the layout is routed
and from placement estimates before that, and the clocks stay ideal until then.
The registers are found by name (``g_lane[n].u_lane.best`` and ``best_valid``).
The script reports the worst setup and hold slack of paths that start or end at
them. No matching register, or no path, is a failure.

Flat timing
-----------

The timer reads the top's netlist and the tile's netlist, links the top, and
reads the top's SPEF and the tile's SPEF once for each tile instance (``read_spef
-path``). The constraints are read as after the clock tree, with propagated
clocks, one session for each mode and corner. The script reports the worst
setup and hold slack of the paths to each clock. Without SPEF it refuses to run,
unless a trial on netlists before the clock tree is asked for. That trial keeps
the clocks ideal and is no measurement of the routed design.

Scan shift simulation
---------------------

The chains are traced in the DEF of the same stage, as in the floorplan check,
which gives each chain's length and the parity of its inversions. ASAP7's scan
flop has only QN, so each flop inverts. The simulator then runs the netlist in
four states with the kit's cell models, which the kit ships for RVT only: a
run-time copy renames them for LVT and SLVT. The clock gate's model is the
project's own. The bench holds ``scan_en`` high, drives a random bit into each
``scan_in`` before every rising edge, and compares ``scan_out`` with the bit
shifted in one chain length earlier, inverted where the parity is odd, for 256
bits a chain. At the top, the tiles take part as their netlists.

Reset from an unknown state
---------------------------

The RTL runs in the four-state simulator from all X. Both reset pins start
unknown, fall together, and are held for their minimum lengths: 16 core_clk
cycles and 8 axi_clk cycles. From three core_clk cycles after the fall, the
bench checks ``dt_ready``, ``rpc_ready`` and ``sp_valid`` in every cycle. From
five axi_clk cycles after it, the bench checks the AXI ready and valid outputs,
and ``s_axi_bresp`` and ``s_axi_rresp`` while their valid is high. After reset
it aligns the timer, reads a counter, writes LAG, reads the identifier and an
unused address, and sends one track, so that the responses and a superprimitive
are checked too. The run fails if any of the four AXI responses is missing.

The tile's ``seg_valid`` and ``stat_valid`` are not top ports, so a second bench
runs the tile alone. Its reset lasts 12 cycles, the top's 16 less the
synchronizer and the top's distribution. Crossing strobes, the default
configuration and a track in every fourth crossing follow.

The test removes the reset of one register at each level, in copies under the
build folder: ``ring_fill`` of the segment queue and ``write_busy`` of the AXI
slave. A register that clears itself in the first cycles, such as
``s_axi_bvalid`` while the master holds ``s_axi_bready`` high, is not caught by
this bench.

Idle against full-load power
----------------------------

The workload runs at RTL first, to read its windows from the FIGURE lines
``full_start_ns`` to ``full_end_ns`` and ``idle_start_ns`` to ``idle_end_ns``.
It then runs twice more with every tile as its placed netlist and the kit's
cell models. Each run dumps the pins of the cells of tile 0 through one window,
and must print the same windows and pass. OpenROAD reads each dump, shifted to
start at time 0, onto the tile's layout at the typical corner with the
functional constraints, and reports the window's power. The result is the idle
total over the full-load total. At least 95% of the pins must take their
activity from the dump.

The figure rests on one tile. On the routed tile it holds the tile's clock tree
and the extracted wires; on a placed tile the wires are estimated and the tree
is missing. The top's own cells and its clock tree are not in it.

Feed points
-----------

The top's grid script lays a checkerboard of bumps over the M9 straps and
writes the feed points beneath them to the floorplan's
``power_sources.toml``. The sign-off configuration carries the same points
under ``[power]``, since the drop analysis reads them from there. The script
compares the two lists point by point and fails on any difference; with
``--update`` it first copies the floorplan's points into the configuration.
``make signoff`` runs the comparison before the sign-off runs. Its test plants a
moved point, a list without VSS and a missing file.

