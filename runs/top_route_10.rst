top-route-9 and top-route-10: the feeders' root gate, and setup on global route
================================================================================

The feeders' root clock gate closed while a word waited in the write FIFO's
ring with the head empty, which happens after a pop in the cycle of a push.
The word then waited for the next crossing start, up to 24 cycles, and could
be dropped as late. The bench run ``burst,fifo_wait`` shows it: at LAG 8, three
hits of one crossing transferred in cycles 5, 6 and 8 of the crossing at age
L - 2 and a fourth in cycle 0 of the next at age L - 1 gave, on the RTL of
release 1.0.1:

.. code-block:: text

   MISMATCH fifo wait, LAG 8: DT_ACCEPTED rose by 3 and DT_DROP_LATE by 1, expected 4 and 0
   MISMATCH fifo wait, LAG 8: RPC_ACCEPTED rose by 3 and RPC_DROP_LATE by 1, expected 4 and 0
   MISMATCH fifo wait, LAG 8: tile 4 sent 1 superprimitives, 0 of them with 4 hits, expected one of 4 hits
   BENCH FAIL 20 errors

hit_fifo now brings out ``ring_valid`` and both feeders add it to their root
enables. Every other clock gate of both levels was read against the state
that its registers still have to move. The reading was backed by simulations
that made the gates with their own hold logic transparent and compared the
ports and control registers with the real gates: the top's twelve bench tests
at seed 1 and four of them at seeds 2 to 5, a feeder unit bench of 30,000
random cycles at 20 seeds for each feeder kind, the tile's eleven tests at
seeds 1 to 6 and a random tile bench at 100 seeds. Only the feeder unit bench
showed a difference, at every seed, and it came from the root gate; with the
change it gave none at any seed. The top's bench passed with the root gates
transparent and real alike, since no earlier test had a word wait past its
window. The data-only leaf gates, whose enable is their registers' load
strobe, were decided by reading alone.

The top was rebuilt from synthesis with the change; the tile's RTL did not
change and its layout is byte for byte that of tile-route-3.

top-route-9
-----------

Synthesis gave 45,396 cells (45,053 before). After routing, the extracted
wires took the worst setup end, from tile 5's statistics to its counters'
32-bit accumulator, from +7.1 ps on global route to -20.5 ps, and the ECO
stage ended at -14.2 ps:

.. code-block:: text

   Startpoint: u_tile5 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_tile_counters5.drop4[18]$_DFF_P_
        0.0  487.2  762.0 ^ u_tile5/stat_drop4[0] (fit_tile)
        ...  (an adder of FAx1 cells at x = 217 to 235 um, then two buffers over 133 um)
       58.5 1440.9 v _056094_/Y (OA211x2_ASAP7_75t_R)
                             -14.2   slack (VIOLATED)

The accumulator's adder stands beside the tile's pins, while the register
bits, which also feed the counters' read chain, were placed 133 um to the
west. The repair on global route aimed at zero slack, so the 27.6 ps that the
extraction took on this end was left to the ECO stage, whose repair gained
6.3 ps of it.

top-route-10
------------

The repair on global route now keeps 25 ps of setup
(``route_setup_margin`` in the top's settings), the loss measured on
top-route-9's worst end and the figure that the ECO stage's notes give for the
first routed top. Nothing else changed.

.. list-table:: Flow figures at SS (setup) and FF (hold), and sign-off
   :header-rows: 1

   * - figure
     - top-route-8
     - top-route-9
     - top-route-10
   * - setup on global route
     - not kept
     - +7.1 ps
     - +25.7 ps
   * - setup, extracted, before the ECO's repair
     - not kept
     - -20.5 ps
     - +8.2 ps
   * - setup after the ECO (flow)
     - +34.8 ps
     - -14.2 ps
     - +18.1 ps
   * - hold after the ECO (flow, FF)
     - +10.7 ps
     - +10.1 ps
     - +11.3 ps
   * - sign-off setup at SS
     - +38.8 ps
     - not run
     - +16.3 ps (u_tile5 to u_tile_counters5.drop4[22])
   * - sign-off hold
     - +0.6 ps (FF)
     - not run
     - +4.9 ps (FF, u_axi_regs.active_changed to u_dt_feeder4's mask gate)
   * - hold buffers (make check-hold-split)
     - 1,961 of 60,950
     - not run
     - 1,531 of 60,330 (2.5%)
   * - overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0

Sign-off of the figure checks on top-route-10
(``--only design,bench,size,structure,placement,macros,grid,routing,power,corners,parasitics,slack,electrical,sdc,constrained,exceptions,goals --record``,
11 minutes) passed all 17 and recorded setup +16.3 ps, hold +4.9 ps and
198.5 mW, with the tile's report of a ``--only power,lvs`` run in place
(16.94 mW a tile). The whole sign-off is in signoff-7.

Not checked here: top-route-9 was not signed off, and its hold buffers were
not counted.
