top-route-5: the top at 52% with the new partition, routed
===========================================================

The top built from the RTL of commit cd999bc (best segment per fitted crossing,
counters and collectors beside each tile, copies of the configuration in the
core domain) on the tile of tile-signoff-3, at a fill of 52% of its free area.
Each attempt was judged at global route (GR) or detailed route (DR), its cause
read from the congestion report, the router's violation report and the
placement, and all the fixes that the cause justified went into the next one.
Each flow run took 4 to 8 minutes on 8 threads to the stage named.

.. list-table:: Attempts
   :header-rows: 1

   * - attempt
     - outcome
     - cause read
     - change for the next attempt
   * - 1
     - GR: 24 tracks over (7 gcells at pins of the south and north edges, and
       the mouth of channel 0 at 141%)
     - M7 edge pins 0.096 to 0.159 um from a 0.544 um M7 strap: the strap's
       wide spacing (0.072 um) left their gcell column no track over the tile
     - pins keep the strap's wide spacing (flow/spb/pins.tcl)
   * - 2
     - GR: 47 tracks over, now in channel 0 beside SRAMs dt4 and dt5 (3 edge
       pins left)
     - 177 cells placed in channel 0's 2.6 um pin gap, where the 148 pin
       wires of the two SRAMs run down to the band
     - the channels beside the tiles carry no rows at all; the floorplan and
       the floorplan check leave them out of the free area, so the band grew
       from 25.84 to 27.46 um
   * - 3
     - GR: 11 tracks over: 4 edge pins, and two columns of the band under
       tile 2 one track short
     - the edge pins' gcells still held no track: every pin that failed lay
       0.096 to 0.159 um from a strap's edge, none of the 514 farther ones
     - pins keep the wide spacing plus one pitch from a strap
   * - 4
     - GR: 29 tracks over, one on each of 29 gcell edges in the band at
       x = 327 to 371 um
     - the 5% hold-back of M2 (a setting from the first layouts); routability
       placement was tried once and changed nothing (the placer did not enter
       its routability mode)
     - no hold-back on M2
   * - 5
     - GR clean; setup -22.3 ps at SS after GR repair. DR stopped after 8
       rounds with 2,375 violations (1,122 on M2, 966 on M4), the router
       judging that the count fell too slowly
     - all but 11 of them at x = 325 to 400 um in the band, where global
       placement had put 1,875 cells of the shared matcher, 60 to 130 um east
       of the centre, so that both halves' transports and the history reads
       crossed to it
     - fence the shared units (matcher, RPC feeders, readers, history) at the
       centre at 50%
   * - 6
     - GR: 17 tracks over at the fence's west edge; 6.7% of the die above
       100% (3.3% before)
     - with their logic the shared units are 14,475 cells, a 250 um box
     - fence the matcher alone
   * - 7
     - GR: 158 tracks over
     - the matcher with its logic is 11,248 cells, a 194 um box that crowded
       the band's centre
     - no fence; the matcher's 4,756 cells keep one free site on each side in
       global placement, which spreads its compare and select logic
   * - 8
     - GR clean (2.0% of the die above 100%), DR 0 violations, final
     - the clean sign-off run of this layout (signoff-3) then failed the
       equivalence check: u_tile_counters4.segments[14], [15] and
       chain_out[14]; the equivalence checker named the buffer load_slew7534, whose input
       the clock-tree stage had moved from segments[14] to queue_drop[15]
     - the leaf ordering of the scan chains keeps each chain's last flop
       last (commit a15185e): the buffers between it and scan_out may also
       feed functional logic
   * - 9
     - GR clean, DR 0 violations, final; the routed top proved equivalent to
       its synthesised netlist by the equivalence checker (register by register, scan_en = 0)
     -
     -

.. list-table:: Figures of attempt 9 (the flow's own reports; attempt 8 in brackets where it differed)
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 534.060 x 268.920 um (143,619 um2), aspect 1.986; core 534.060 x 266.760 um
   * - band, channels
     - 27.464 um, 11.988 um
   * - fill of the free area
     - 51.6% in the floorplan's account, 51.07% in the floorplan check (target
       52% within 2%); cells at 51.9% of the rows
   * - setup, hold (flow's final report, SPEF)
     - SS +19.2 ps, FF hold +13.3 ps, SS hold +39.9 ps (SS +16.0, FF +12.8)
   * - cells
     - 45,177 at synthesis; 65,298 routed (65,038)
   * - hold buffers
     - 6,068 (9.3%): tile outputs 2,642, SRAM pins 944, input ports 777,
       scan 769, other core_clk 740, crossings 150, axi_clk 25, output ports
       16, scan enable 5 (make check-hold-split); attempt 8 had 5,556 (8.5%)
   * - nets across the band's centre line (make band-cut, at global route)
     - 802 against 1,551 horizontal tracks: segment 87, statistics 127, RPC
       165, configuration 144, matcher 21, AXI and link 188, other 70; the
       first partition's trial had 885 (segment 192, statistics 179, RPC
       159, matcher 71, configuration 45). The specification expected about
       450; the statistics, configuration and AXI wires came out far above
       its estimate

The hold buffers were 17,239 of 78,339 cells (22%) on the last signed-off top
(top-hold-1): the scan class fell from 9,201 to 769 with the chains walked
along the clock leaves, and the crossings from 4,639 to 150 with the
core-domain copies of the configuration and their hold exception. The tile
outputs' class grew from 800 to 2,642: the tiles' clock pins hang three
buffers deep and are reached about 180 ps before the top's registers at FF
(the tile's own tree takes 168 ps), and the counters and collectors that
capture the tiles' outputs now stand beside the tiles, behind clock gates.

.. image:: pictures/spb_signals_5.png
