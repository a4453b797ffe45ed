Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. Each row gives the failing case, its
severity, the change made and the test or run that covers it. Rows R1 to R5
were found while the specification was written from the plan, rows F1 to F3
at the first floorplan, and rows S1 to S6 come from a second reading of the
plan. Bench runs are named by their
``+test`` argument.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - One clean track whose hits share the newest crossing costs 16
       hypotheses for its 4-hit combination and 32 for its four 3-hit subsets.
       Two tracks need 96 against a budget of 75, and with no issue order the
       4-hit hypotheses can be dropped.
     - serious
     - All 4-hit combinations of a crossing are issued before any 3-hit one,
       and drops are counted for 4-hit and 3-hit apart.
     - bench ``+test=review``: four clean 4-hit tracks in one tile and
       crossing, 64 hypotheses evaluated, no 4-hit drop
   * - DR2
     - A muon's segments leave two tiles in different crossings, and one RPC
       window per batch can be right for only one of them.
     - serious
     - Segments carry their fitted crossing, and the matcher selects clusters
       from a crossing-tagged history.
     - bench ``+test=review``: one muon in two tiles, both matched to one
       cluster
   * - DR3
     - Hits at B + 0.7 and B + 16.3 crossings put the combination at B + 16,
       which needs a hit from B; a 16-crossing window has dropped it.
     - serious
     - The hit window keeps 17 crossings.
     - bench ``+test=review``: a track spanning 17 crossings of arrival
   * - DR4
     - A single-port SRAM needs a write and a read per hit, so 16 hits a
       crossing need 32 port cycles of 25.
     - serious
     - A stream sustains 12 hits a crossing, the FIFO holds a 16-hit burst,
       the window check is made at the SRAM write, and the lag covers the FIFO
       wait.
     - bench ``+test=burst``: bursts above 12 a crossing, late hits dropped
       and counted
   * - DR5
     - Two lanes come nearest 24,000 cells but evaluate only 50 hypotheses a
       crossing.
     - serious
     - The lane count is 3 or 4; the size estimate is corrected instead.
     - bench ``+test=workload`` prints hypotheses_per_crossing, held by the
       sign-off goal
   * - DR6
     - A crossing whose hypotheses are all worse than the last crossing's best
       would push the old best again.
     - minor
     - Hypotheses carry their crossing tag, and the best-segment register is
       captured and restarted at the end-of-crossing marker.
     - bench ``+test=review``
   * - DR7
     - A drift velocity written in mid-crossing reaches a lane while older
       hypotheses are still in it.
     - serious
     - Shadow set with one commit; a tile takes a set only at a crossing
       boundary, and each hypothesis carries its set down the lane.
     - bench ``+test=commit``: commits in each cycle position of a crossing
       under load
   * - DR8
     - After a core reset alone the timer restarts while the front end keeps
       stamping hits in the old time base.
     - serious
     - bc0 aligns the timer; the feeders accept nothing until it is aligned.
     - bench ``+test=resets``
   * - DR9
     - Configuration written during a core reset, or reset to defaults by an
       AXI reset, never reaches the tiles.
     - serious
     - The config bus repeats the whole active set, and the feeders wait for a
       whole pass after a core reset.
     - bench ``+test=resets``
   * - DR10
     - A synchronous reset cannot reach registers behind a closed clock gate.
     - serious
     - Every reset forces the gates of its domain open.
     - sign-off gate simulation from random starts; the project's four-state
       simulation after reset
   * - DR11
     - sp_ready low for 12 crossings fills the queues, and late matching reads
       clusters of a later crossing.
     - serious
     - Queue drops are counted; clusters are tagged; a segment whose crossing
       left the history goes out unmatched and counted.
     - bench ``+test=stall``
   * - DR12
     - A 2:1 outline with five full-height SRAM columns leaves the top's cells
       at 25 to 32% of the free area.
     - serious
     - SRAMs turned R90 in a central band of two sub-rows; replaced by F1 and
       F2.
     - the project's floorplan check in CI

Findings while writing the specification
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With both readers at lag L, a segment of batch X fitted to crossing X
       can reach the matcher before the clusters of crossing X + 1 are in the
       history, so the result depends on the tile's timing.
     - serious
     - The RPC readers run one crossing ahead of the DT readers, with the late
       rule at age L - 1.
     - bench ``+test=review``: DR2 case and a track fitted to its newest
       crossing
   * - R2
     - An exactly determined 3-hit fit has zero chi-square, so many 3-hit
       hypotheses share one key and the lane that wins depends on issue timing.
     - minor
     - Equal keys are resolved by the canonical hypothesis number when the
       lanes are merged.
     - bench runs, compared bit-exact with the model
   * - R3
     - The latency and throughput figures are internal to the block, and the
       bench may observe only ports.
     - minor
     - The LATENCY register and the HYPOTHESES counters expose them.
     - bench ``+test=latency`` and ``+test=workload``
   * - R5
     - The lanes take TMAX and CHI2_CUT when a crossing's first row is
       issued, but the merge took VP, VS and WIRE_OFFSET when the crossing
       reached it. A tile idle for some crossings that issues a crossing just
       before the take of a new set scales the old set's fit with the new
       set's constants.
     - serious
     - Two configuration banks in the tile; each crossing carries its bank
       from its first row to the merge, and a take writes the bank that no
       crossing in flight uses.
     - bench ``+test=commit``: 25 commits under load, and a take after 18
       idle crossings reached by eight tiles at eight distances (failed before
       the fix)
   * - R4
     - A shared orbit time base makes a hit's slot depend on an orbit crossing
       number, which is not a power of two (covered with S1).
     - serious
     - Rings use the crossing sequence number.
     - bench ``+test=orbit``

Findings of the first floorplan
-------------------------------

The floorplan changed the plan's SRAM band, so the change was worked through
the same cases: area against the outline, pin access and routing across the
band.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Turned R90, each SRAM pin's M4 via enclosure overlaps the macro's own
       M4 obstruction: a route of the SRAM nets alone gave 1,243 to 1,675
       violations.
     - serious
     - SRAMs stand upright.
     - route of the SRAM nets at the first floorplan (runs/)
   * - F2
     - Upright in the band, the SRAMs make it 44 um tall, and the top's cells
       fill about 22% of the free area against 52%.
     - serious
     - SRAMs stand upright in the 12 um channels between tile columns, beside
       their tiles; the band holds logic only.
     - the project's floorplan check in CI
   * - F3
     - At 52% of the free area the band's horizontal tracks overflow at global
       route: 1,292 overflows with a trial placement and 41,000 in the flow,
       where 1,360 nets cross the middle of the die against 913 tracks. The
       segment, statistics, stream and AXI buses drive it, and pin buffers
       placed in the channel rows pulled the stream wires along the edges.
     - serious
     - Partly. The fill is lowered to 31.5% (band 43.1 um; at 35% 1,291 nets
       crossed x = 302 um against about 1,330 tracks and overflowed by one or
       two), the counters are held beside their tiles and the pin buffers at
       the band edge, and the top routes clean. The 52% target stays open;
       moving the counters and matcher lanes beside their tiles in the RTL is
       the proposed change.
     - global route of the top (runs/top_route_1.rst, top_route_2.rst,
       top_route_3.rst)

Findings of the second reading
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Hit times wrap at 114,048, not 2^17. Hits at crossings 3560 and 2 are
       192 counts apart, but a 17-bit difference gives 17,216. Crossings 3552
       and 0 share ring slot 0 only 12 crossings apart.
     - serious
     - Rings are indexed by the crossing sequence number. The tile fits on
       times relative to the batch and converts T0 back modulo 114,048. Window
       checks and the matcher take differences modulo 3564.
     - bench ``+test=orbit``, with BC0_CROSSING set near the end of the orbit
   * - S2
     - A muon whose 3-hit subset completes in one batch and its 4-hit
       combination in a later one gives two segments of one crossing, and two
       muons whose newest hits share a crossing compete for one result.
     - serious
     - The tile keeps the best segment of each fitted crossing in its
       crossing table and queues it once, after its last batch (see Findings
       on the fitted-crossing change).
     - tile bench ``+test=fitted`` and top bench ``+test=fitted``
   * - S3
     - core_clk and axi_clk arrive on separate pins, and 100 ps of skew
       between them breaks hold at the boundary while static timing with
       aligned sources passes.
     - serious
     - The board holds the pin skew within 50 ps, and the constraints add
       50 ps of inter-clock uncertainty for setup and hold in both directions.
     - sign-off timing in both modes
   * - S4
     - An unexpected bc0 realigns the timer but leaves old hits in the rings,
       which go out as hits of new crossings.
     - serious
     - The datapath is flushed on an unexpected bc0, and the feeders wait for
       a whole configuration pass.
     - bench ``+test=orbit``: a bc0 out of place with stale hits in the rings
   * - S5
     - A commit in mid-pass gives the tiles words of two sets.
     - serious
     - Every commit, AXI reset and core reset restarts the pass at word 0, and
       a tile takes a set only after a whole pass.
     - bench ``+test=commit``
   * - S6
     - Up to twelve clusters qualify for a segment, and the plan does not say
       which four are compared.
     - serious
     - The segment's own crossing is taken first, then the previous and the
       next, each by stream and arrival order; overflows are counted.
     - bench ``+test=rpc``: more than four qualifying clusters, own crossing
       first, stream order

Findings of the first measurements
----------------------------------

The first routed tile was measured with the project's own scripts (see
Measurements), and one figure called for an RTL change before the freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Idle power of tile 0 was 15.6% of full load against the 15% limit
       (tile-route-1). A probe of the workload's idle window at RTL found the
       root gate open in 2,400 of 2,500 cycles: every crossing's end marker,
       even with no hits, kept the window and former clocked for its whole
       trip through the lanes and the merge, about 20 cycles in 25. The root
       gate fed 733 registers without a gate of their own and 126 leaf gates.
     - minor
     - The root gate now covers the window and the former only, and a back
       gate from core_clk covers the lanes and the merge. The former counts
       as busy while a batch is not yet issued or its report is being taken,
       no longer while its report waits. In the same probe the root gate is
       open in 1,100 of 2,500 idle cycles.
     - idle power measurement (make check-power); bench, all runs

Findings on the fitted-crossing change and the partition for 52%
----------------------------------------------------------------

The specification's answer to S2 and its new partition of the top were
reviewed from the requirements and the changed specification alone, by working
cases through them. The first draft kept four slots a lane by fitted crossing
and drained twelve results a batch into the crossing table. The rows give what
that draft did wrong and how the specification now reads, and the test or run
that covers each fix in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Muon A at crossing 100 (cells 10, 9, 10, 9; hits in crossings 103,
       112, 105 and 110) and muon B at 104 (cell 50, all hits in 112). Keyed
       by fitted crossing alone, the wrong lateralities survive as entries of
       their own: B's hypothesis 28 fits crossing 96 with chi-square 0, A's
       3-hit subsets fit 97 and 101, B's fit 106, and the tile sends six
       segments where two are expected.
     - serious
     - Results first compete by cell class (bits 4:3 of the cell of the
       combination's lowest present layer), so a combination's lateralities
       meet in one slot and the lower key, then the lower hypothesis number,
       wins. The table then keeps one entry a fitted crossing. A 3-hit
       combination whose wrong laterality has the lowest number still gives
       its own segment, which is stated as a limit.
     - tile bench +test=fitted (the two muons, once more across the orbit's
       end; it failed on the RTL before the change) and top bench +test=fitted
   * - C2
     - A batch whose hypotheses are all 3-hit, followed by an empty batch,
       brings two end markers one cycle apart to the lanes, while the drain
       of twelve captured results takes twelve cycles: 11 of them are lost.
     - serious
     - The lanes' slots are merged by class at the capture, so a batch has
       four candidates at most, and the former issues a marker no sooner
       than five cycles after the previous one.
     - tile bench +test=rows (batches ending inside a row of lanes) and
       +test=dense (markers from early to late in their crossings)
   * - C3
     - A batch that the former loses sends no marker, so the entry of its
       crossing less 16 is never released, and after eight losses the table
       turns every result away.
     - serious
     - After each batch every entry 16 to 1,781 crossings old is released,
       oldest first, so the next batch releases the lost batch's crossing
       too. A realignment and a core reset clear the table.
     - tile bench +test=table (marker numbers that jump by 1,000 make every
       entry due at once, and each release is counted as delivered or
       dropped)
   * - C4
     - Two consecutive results into the table can name the same crossing, so
       its update is a one-cycle loop of its own, wider than the lane's, and
       the first draft budgeted only the lane's.
     - moderate
     - Both loops are specified, and both are to be measured on the routed
       tile.
     - make check-loop, which reads the lanes' class slots and the table's
       entries on the routed tile at SS and FF
   * - C5
     - A 36-crossing history indexed by the low bits of the sequence number
       does not exist, and in a 36-slot ring a segment of age 35 finds crossing
       H where F - 1 was.
     - moderate
     - The history keeps a write pointer of its own modulo 36, and an age
       over 34 is a miss.
     - top bench +test=stall: each segment's match or history miss is compared
       with the model's 36-deep history after a 40-crossing stall, and after
       a 1,045-crossing stall whose ages need the eleventh bit of the
       crossing difference
   * - C6
     - The latency table placed the output register at the north edge,
       inside the 1.08 um strip that carries no top wiring below M7.
     - minor
     - The register stands in the band below the pins, reached on M7 over the
       upper tiles; its wire counts in the output budget.
     - run top-route-5: the top's rows lie in the band alone, so the output
       register stands there, and the floorplan check of the routed top finds no
       top wire below M7 in the edge strips

