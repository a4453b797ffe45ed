top-fp52-1: the top at 52% with the previous partition
======================================================

Two trials put the top at the specification's 52% with the RTL of the signed-off
layouts, to measure how many nets cross the band's middle before the
partition changes. The tile stood in as an abstract of its floorplan at 58%
(113.778 x 108.576 um), and each trial was judged at global route. No detailed
route was run.

.. list-table::
   :header-rows: 1

   * - trial
     - die (um)
     - band (um)
     - fill
     - global route
     - nets across the middle
   * - top-signoff-2 (31.5%)
     - 504.036 x 256.500
     - 43.1
     - 31.5%
     - no overflow
     - 1,188 against 2,433 tracks
   * - 1, regions as in the flow
     - 491.076 x 246.240 (120,923 um2)
     - 26.9
     - 51.1%
     - stopped after 100 rounds (GRT-0116), 682 tracks over on 656 gcells:
       M2 609, M6 50, M4 16
     - 1,107 against 1,523 tracks
   * - 2, register-only fences
     - 491.076 x 245.700 (120,657 um2)
     - 26.4
     - 52.1%
     - 1,343,485 tracks over in the first pass, stopped
     - 2,003

Nets across the middle by class (placed trial 1, and the 31.5% top):

.. list-table::
   :header-rows: 1

   * - class
     - 31.5%
     - trial 1
     - trial 2
   * - segments to the matcher
     - 115
     - 236
     - 85
   * - statistics
     - 229
     - 237
     - 703
   * - RPC feeders and readers
     - 239
     - 328
     - 499
   * - configuration
     - 156
     - 155
     - 168
   * - matcher
     - 168
     - 22
     - 316
   * - AXI and link
     - 177
     - 25
     - 27
   * - other (clock among them)
     - 104
     - 104
     - 205

.. image:: pictures/spb_fp52_1_congestion.png
   :width: 600

In trial 1 the overflow lay in the band at x = 140 to 180 um and 220 to 240 um,
not at the centre line: the matcher was placed at x = 402 um, the RPC readers
at 364 to 386 um, the AXI registers at 178 um and the tiles' counters around
130 to 164 um, so the statistics and RPC wires ran the length of the band on
M2. The trial also showed that the flow's regions hold nothing: they are made
before the scan flops are swapped in, and the swap leaves every region empty
(0.8 um2 of cells each, also in the signed-off top). Trial 2 moved the
regions after the swap but fenced only the named registers, so their logic
was kept out and spread along the band (a DT feeder from x = 95 to 444 um);
it is the worse attempt and shows that a fence must take a unit's logic with
its registers.

Both trials count as attempts with the previous partition. The partition of
the specification (counters beside the tiles on a registered read path, one
segment transport a half, the RPC units at the centre) has been written in RTL
but not yet placed, and the tile of that RTL synthesizes to 54,644 cells,
which at 58% makes a tile of 124.470 x 119.648 um (14,892.6 um2, over its
12,361 um2 goal) and a top of about 534 x 267 um (142,700 um2, over 121,300).
That RTL has not landed.
