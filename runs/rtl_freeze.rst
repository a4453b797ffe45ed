RTL freeze
==========

The RTL of both levels is frozen at the files under ``rtl/`` as of the change
that split the tile's root clock gate (commit 0c60779). From here an RTL change
needs a reason from a report, a review finding or a failing test, and is
written into the design review with it.

Changes that the first full pass called for
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - record
   * - two configuration banks in each tile
     - a take could change the set of a crossing in flight (found by
       reasoning, then by a bench case that failed before the fix)
     - design review R-rows; bench ``+test=commit``
   * - the second RPC stream packed into a history slot by a plain shift
     - the matcher's cluster history timing at placement
     - top-place-1
   * - the tile's root gate split into a front gate (window, former) and a
       back gate (lanes, merge)
     - idle power 15.6% of full load against 15% (tile-route-1); 9.2% after
     - design review M1; tile-route-2

Changes considered and not made
-------------------------------

- A best segment for each fitted crossing (design review S2) changes the
  tile's architecture and stays an open item.
- The status counters and the matcher lanes beside their tiles, so that fewer
  wires cross the band, would let the top's fill rise toward 52%; it stays an
  open item (top-route-3 gives the cut counts).

Outline at the freeze
---------------------

The outline follows from the utilization targets as the floorplan scripts
derive it (runs tile-route-2 and top-route-4; both levels signed off in
tile-signoff-2 and top-signoff-2):

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die (um2)
     - core (um)
     - core (um2)
   * - fit_tile
     - 117.018 x 105.632
     - 12,360.8
     - 114.858 x 103.410
     - 11,877.5
   * - spb
     - 504.036 x 256.500
     - 129,285.2
     - 504.036 x 254.340 (rows cover 112,410 um2 of it)
     - 128,196.5

The tile's core holds its cells at 58%. The top's core is the die less its
1.08 um edge strips at the north and south; its cells fill 31.7% of the area
that the tiles, the SRAMs and their halos leave free, against the 52% target
(see the open items). Both outlines stand as goals in the sign-off
configurations.
