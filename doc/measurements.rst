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
     - a random pattern shifted through every chain of the routed netlists
     - every bit out as it went in
     - ``scripts/test_scan_shift.py``
   * - ``scripts/reset_x.py``
     - control outputs after both resets, from an unknown start
     - no X or Z once reset has acted
     - ``scripts/test_reset_x.py``
   * - ``scripts/power_windows.py``
     - idle against full-load standard-cell power of the whole block, from an
       unknown and from a known start
     - 15% from each start
     - ``scripts/test_power_windows.py``
   * - ``scripts/power_sources.py``
     - the feed points in the top's sign-off configuration against those its
       floorplan lays
     - equal, point by point
     - ``scripts/test_power_sources.py``

Floorplan and scan check
------------------------

The check reads a level's DEF with the LEF of every master. Signal pins must sit
on the edges that the Floorplan section gives. No signal pin, wire or via may
reach above the level's top signal layer, which is M6 in the tile and M7 at the
top. Supply pins stand on M6 in the tile, on the M6 tracks as placed and as
mirrored, and on M9 alone at the top, where supply wiring may use M8 and M9.

At the top, the tiles' bounding box leaves strips of 1.08 um between the tile
rows and the north and south die edges. The top's signal pins stand on M7 at the
die edge in these strips, and the router reaches them there, so M7 in a strip
counts as pin access: every M7 pin shape must touch the die edge, and every M7
wire in a strip must lie within 10 um of a pin of its own net. The router often
drops from the pin to M6, runs a few microns along the strip and climbs back to
M7 beside the pin, which is why the reach is wider than the pin. Elsewhere the
top's M7 may run over the tiles, the band and the channels between tile columns.
An earlier form of the rule allowed M7 only over the tiles. That rule faulted
every edge pin, although the requirement limits the top's signal routing to M1
to M7 and says nothing about where M7 runs.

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
figure. Each run prints its level's utilization with the target, and at the top
also the free area and the channel widths.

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
mirrored or moved, and a chain that ends on a synchronizer. At the top it also
adds a signal wire on M8, a via up to M8, an M7 wire in the south strip on a net
without a pin and on a pin's net 224 um from its pin, and moves an M7 pin off
the die edge. A damage counts as caught only if it brings a fault that the good
layout does not have. One more copy carries an M7 wire over the band, which must
bring no new fault.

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
-path``). The constraints are read after the parasitics, as after the clock
tree, with propagated clocks, one session for each mode and corner. Read in
that order, the port budgets' reference register is chosen on the wired
arrivals over all of a clock's registers, the tiles' included, which is the
reference that chip integration times the block against. The script reports
the worst setup and hold slack of the paths to each clock, and of the paths
from the input ports and to the output ports on their own. In the func mode it
prints the mean clock arrival and its spread at the top's registers, at each
tile's and at all of them, and it also gives
the worst setup and hold slack of the paths from and to the best-segment
registers of all eight tile copies, with each path's start, end and depth, as
the loop check does on the tile alone. Without SPEF it refuses to run,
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
bits a chain. At the top, the tiles take part as their netlists. ``make
check-scan-shift`` runs it on the routed netlists, since the top's clock-tree
stage walks its chains again along the clock leaves. Its test damages the
stitched netlists, which are built earlier.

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
``full_start_ns`` to ``full_end_ns`` (the sustained run) and ``idle_start_ns``
to ``idle_end_ns`` (no hits for 2,000 cycles, clocks running). It then runs
four more times with the top and every tile as their routed netlists and the
kit's cell models, each window once from an unknown start and once from a
known start. Each run dumps every cell pin of the block through one window,
and must print the same windows and the same totals of hits, superprimitives
and cycles. The timer reads the top's netlist and the tile's netlist, links the
top, and reads the top's SPEF and the tile's SPEF once for each tile instance.
It then reads the window's two dumps in turn, each shifted to start at time 0,
with the top's functional constraints at the typical corner (TT), and reports
the window's power by group and for every tile and SRAM instance after each.
At least 95% of the pins must take their activity from the dump.

.. list-table::
   :header-rows: 1

   * - figure
     - taken from
   * - standard cells of the block
     - the design total less the Macro group
   * - clock tree
     - the Clock group: buffers, inverters and clock gates of the clock network
       in the top and in the tiles
   * - other standard cells
     - the Sequential and Combinational groups, flops' clock pins included
   * - each tile
     - the tile instance's row, its own clock tree included
   * - the top's own cells
     - the block's standard cells less the eight tiles
   * - SRAMs
     - the Macro group, and 3 mW for each of the ten

The result is the idle share of the block's standard-cell power, the idle total
over the full-load total. It is taken from both starts, each must not exceed
15%, and their difference is printed. The shares of tile 0 and of the top's own
cells are printed beside it. The SRAMs stay out of the share. Their Liberty
model exists at the typical corner only and is not characterized against a
layout, so both SRAM figures are estimates, and the 3 mW of the Power section
is the figure for IR analysis.

The activity comes from a simulation of the routed netlists rather than from
RTL activity mapped by register names, since a run of one window takes about
ten minutes. The simulation has no delays, so glitch power is missing from
both windows. In the runs from a known start, the simulator draws the starting
value of every register and latch of the cell models from a fixed seed (the
simulator command for this is set in the tools' make include). These runs must
pass the bench outright.

Reset outputs from an unknown start
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

From an unknown start the routed top holds dt_ready and rpc_ready unknown
(never 1) three and four cycles after the power-up reset falls, where the bench
expects them low. This is pessimism of the four-state cell models, not a
difference from the RTL. Each feeder's ready register sits behind its root
clock gate, whose enable holds the term accept != dt_ready. While the
distributed reset is still unknown the enable is unknown, and the gated clock
rises from 0 to X. The register's data is already 0 from the synchronizer's
output, but the cell model keeps X on an X clock edge, where the RTL's
always_ff loads the 0. In the circuit the register loads 0 when the gate
opens, and when it stays shut accept equals dt_ready, so both are 0. On the
netlists of top-route-5, twelve short runs with the simulator's register
initialisation (all zero, all one and ten random states) showed no mismatch.

The netlist bench (``tests/power_dump_tb.sv``) therefore watches the enables
of the ten root gates (``u_root_gate`` of ``u_dt_feeder0`` to ``u_dt_feeder7``,
``u_rpc_feeder0`` and ``u_rpc_feeder1``) on every falling edge of core_clk in
core reset. It prints the cycle in which each enable is first known, and the
values of dt_ready, rpc_ready and sp_valid in every cycle where the bench's
reset-output check fails. It names the gates as the routed top does, so a
netlist without them does not compile and the check fails. A run from an
unknown start that fails is still used when every failure is that check, its
totals equal the RTL's, and the printed values of every failing cycle meet
these rules:

* sp_valid is 0.
* Every ready bit is 0 or X, never 1 or Z.
* A ready bit is X only up to the cycle in which its own root gate first has
  a known enable. The rising edge of that cycle is the first to load the
  register through a clean clock, and the check reads the value left by the
  edge before it.
* The gate's enable becomes known before the core reset ends.

Any other failure stops the script. The reset reaches the feeders through the
pin's two-stage synchronizer, the first distribution register and the
column's copy, on the rising edges of cycles 0 to 3, so every enable is known
in cycle 4. The tolerance thus covers the ten ready bits at X in cycles 3 and
4, which are the two failures of each run from an unknown start.

Results
^^^^^^^

The power check of signoff-5, on the layouts of tile-route-3 and
top-route-7, gave these figures for the block's standard cells.

.. list-table::
   :header-rows: 1

   * - figure
     - unknown start
     - known start
   * - full load, 1,581 to 2,331 ns
     - 160.853 mW
     - 161.023 mW
   * - idle, 4,917 to 7,417 ns
     - 19.144 mW
     - 19.258 mW
   * - idle share of the whole block
     - 11.90%
     - 11.96%
   * - idle share of tile 0
     - 9.8%
     - 9.8%
   * - idle share of the top's own cells
     - 62.8%
     - 62.6%

The clock tree draws the same power from both starts (43.394 mW at full load,
10.159 mW idle). The unknown start lowers the block's idle share by 0.06
percentage points: its other cells draw 8.993 mW idle against 9.112 mW from a
known start. Both shares pass the 15% limit. Each run from an unknown start
failed the reset-output check in cycles 3 and 4 alone, on ready outputs whose
root gates had no known enable yet, and both runs from a known start passed
the bench. The same check on the layouts of top-route-6 and tile-signoff-3
gave 11.98% and 12.04%.

The script exits with 2 when an input file, a window's figure, a netlist run or
a section of a power report (a group line, a tile's row, the SRAM rows or the
annotation counts) is missing. Its test removes each of these in turn and
lowers the limit to 0.1%. It also feeds the reader of the netlist runs logs in
which a ready bit is still X a cycle after its gate's enable is known, a ready
bit is 1, sp_valid is X, a gate's enable is never known, a failed check has no
printed values, or a run from a known start has the two failures, and each
must be refused. A pair of reports whose idle share exceeds the limit from the
known start alone must fail.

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

