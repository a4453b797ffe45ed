Superprimitive builder specification
====================================

The superprimitive builder (SPB) of one barrel sector takes drift-tube (DT)
hits from the eight phi superlayers of the sector and clusters from two
resistive-plate (RPC) streams. It fits straight segments in each superlayer,
matches them with RPC clusters and sends superprimitives to the track finder.
The trigger system has 60 of these chips, one per sector (5 wheels x 12
sectors). The block is hardened in ASAP7 at 1.0 GHz as a top level (module
``spb_top``, sign-off name ``spb``) that holds eight copies of one hardened fit
tile (``fit_tile``), ten 256x32 single-port SRAMs (``fakeram7_256x32``) and its
own logic.

Ports, registers, resets and the outcome of colliding requests are given in
the interface specification. This document gives the function, the fixed-point
arithmetic, the pipeline, clocking, the floorplan and the derived budgets.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - sign-off name
     - own cells, planned
     - own cells, first synthesis
     - copies
   * - top
     - spb_top
     - spb
     - 16,000
     - 42,681
     - 1
   * - fit tile
     - fit_tile
     - fit_tile
     - 24,000
     - 44,806
     - 8

The number of fit lanes per tile, ``FIT_LANES``, is the one sizing parameter.
It is a parameter of ``fit_tile`` set in the RTL and never overridden at
instantiation. Two lanes evaluate 50 hypotheses a crossing, below the 75 that
the throughput target asks for, so the value is 3 or 4, whichever brings the
tile nearer 24,000 cells at its first synthesis. Three lanes gave 42,970
cells and four about 54,000, so FIT_LANES is 3.

Both levels came out well above the plan. Registers drive the count: a lane
holds about 1,700 flops over its ten stages, the window 1,470 and the former
1,540, and at the top the ten write FIFOs hold 4,140, the cluster history 2,775
and the counters 1,915. The kit's flops have an inverted output only, so most
registers also cost an inverter. The planned sizes are corrected to the
measured ones, about 45,000 cells for the tile and 43,000 for the top's own
logic, about 400,000 cells in all, and nothing is cut to reach a count.

The sizes configured for sign-off, 48,000 cells for the tile and 32,000 for
the top's own logic, are twice the requirements' estimates on purpose. They
are a ceiling that leaves room for synthesis settings, and the size check
allows 1.5 times them, so they are not a restatement of the estimates.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - copies
     - function
   * - crossing_timer
     - top
     - 1
     - cycle in crossing, crossing number and crossing sequence, aligned by bc0
   * - dt_feeder
     - top
     - 8
     - skid register, channel mask, write FIFO, slot counts, SRAM write
   * - rpc_feeder
     - top
     - 2
     - the same for RPC clusters
   * - hit_sram
     - top
     - 10
     - wrapper around fakeram7_256x32
   * - dt_reader
     - top
     - 8
     - per-crossing slot read to the tile's hit port
   * - rpc_reader
     - top
     - 2
     - per-crossing cluster read into the cluster history
   * - rpc_matcher
     - top
     - 1
     - cluster history, eight matcher lanes, shared pair compare, time and angle refinement
   * - sp_output
     - top
     - 1
     - arbiter onto the superprimitive stream, latency monitor
   * - axi_regs
     - top
     - 1
     - AXI4-Lite slave, shadow and active configuration (axi_clk)
   * - config_bus
     - top
     - 1
     - repeating broadcast of the active configuration to the tiles
   * - status_counters
     - top
     - 1
     - event counters of feeders and matcher, counter read path
   * - tile_counters
     - top
     - 8
     - event counters of one tile, beside it, on the registered read path
   * - hit_window
     - tile
     - 1
     - hits of the last 17 crossings, per layer
   * - candidate_former
     - tile
     - 1
     - 4-hit and 3-hit combinations and their lateralities
   * - fit_lane
     - tile
     - FIT_LANES
     - pipelined mean-timer fit and four best-segment slots, one a cell class
   * - crossing_table
     - tile
     - 1
     - best segment of each fitted crossing, released after its last batch
   * - segment_queue
     - tile
     - 1
     - eight-entry output queue
   * - tile_config
     - tile
     - 1
     - configuration staging, active set and per-lane copies

SRAMs, clock gates and synchronizers stand behind the wrappers ``hit_sram``,
``clock_gate`` and ``sync_cell``. The simulation model of the SRAM is the
project's own, written from the macro's Liberty and LEF pins.

Time base
---------

A bunch crossing is 25 core_clk cycles (25 ns). An orbit is 3564 crossings.
Hit and cluster times are 17-bit unsigned counts of 1/32 crossing
(0.78125 ns) within the orbit, so a time ``t`` is crossing ``t[16:5]`` at
phase ``t[4:0]``, and times run from 0 to 114,047. A time whose crossing field
is 3564 or more is invalid.

The crossing timer counts the cycle in the crossing (0 to 24), the crossing
number (0 to 3563) and a crossing sequence number that counts every crossing
and does not restart at the orbit. The DT and RPC slot rings are indexed by
the low bits of the sequence number, never by the crossing number, because
3564 is not a power of two. The cluster history, 36 crossings deep, keeps a
write pointer of its own that counts modulo 36.
Differences between crossing numbers are taken modulo 3564.

The bc0 input marks one crossing of every orbit. The crossing that it marks is
the BC0_CROSSING register (default 0). The timer is not aligned after a core
reset, and the feeders accept nothing until it is. The first bc0 loads the
timer. A later bc0 is expected in the cycle in which the timer itself reaches
cycle 0 of crossing BC0_CROSSING. A bc0 that arrives in any other cycle is
counted in BC0_ERRORS and realigns the timer, and the datapath is then flushed
(see Realignment).

Data formats
------------

.. list-table:: DT hit (dt_data stream word, 32 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 16:0
     - time
     - hit time, 1/32 crossing
   * - 18:17
     - layer
     - layer 0 to 3 within the superlayer, 0 nearest the beam
   * - 25:19
     - cell
     - cell (wire) number 0 to 127 within the layer
   * - 31:26
     - spare
     - stored and read back with the hit, not used by the fit

.. list-table:: RPC cluster (rpc_data stream word, 32 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 16:0
     - time
     - cluster time, 1/32 crossing
   * - 30:17
     - position
     - 14-bit two's complement, 1/4 mm, in the sector frame
   * - 31
     - spare
     - stored, not used

Positions are 16-bit two's complement at 1/16 mm in the sector frame. Slopes
are 12-bit two's complement values of dx/dz (tangent of the local angle) at
1/512. Chi-square is 16-bit unsigned and saturates at 65,535. Every product
and quotient is truncated toward minus infinity (``floor``), which is an
arithmetic shift right of the two's complement product.

.. list-table:: Segment (seg_data at the tile port, 62 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 16:0
     - t0
     - fitted crossing time, 1/32 crossing; the fitted crossing is t0[16:5]
   * - 32:17
     - position
     - sector frame, 1/16 mm, at the superlayer's middle plane
   * - 44:33
     - slope
     - dx/dz, 1/512
   * - 60:45
     - chi2
     - chi-square, 0 for a 3-hit segment
   * - 61
     - four_hit
     - 1 for a 4-hit segment

.. list-table:: Superprimitive (sp_data, 64 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 16:0
     - time
     - the cluster time if matched, else the segment's t0
   * - 32:17
     - position
     - the segment's position
   * - 44:33
     - slope
     - the refined slope if matched, else the segment's slope
   * - 56:45
     - chi2
     - min(chi2 >> 4, 4095)
   * - 59:57
     - superlayer
     - tile index k (station k/2 + 1, superlayer k mod 2)
   * - 60
     - four_hit
     - from the segment
   * - 61
     - matched
     - a cluster was matched
   * - 62
     - rpc_stream
     - stream of the matched cluster, 0 when unmatched
   * - 63
     - history_miss
     - the segment's crossing had left the cluster history

Data flow
---------

Feeders and SRAM rings
~~~~~~~~~~~~~~~~~~~~~~

Each of the ten streams is taken through a skid register, so that its ready
output is a register. A DT hit whose channel is masked (DT_MASK bit
``layer*8 + cell[6:4]``) is dropped and counted in MASKED. An RPC cluster is
masked by RPC_MASK bit ``position[13:9]``. The other words enter a 16-entry
write FIFO, which holds a burst of one full slot.

A DT SRAM is a ring of 16 slots of 16 hits, at address ``{slot, index}``. The
slot of a hit is the low four bits of the sequence number of its crossing. A
count per slot records how many hits the slot holds. The SRAM has one port,
and every hit costs one write and one read, so a stream sustains 12 hits a
crossing (25 port cycles). A read has priority over a write in the same
cycle, and the FIFO absorbs the wait.

The window check is made when a hit leaves the FIFO for the SRAM. With
``age = (current crossing - hit crossing) mod 3564`` and the reader lag
``L`` (LAG register, taken at the end of core reset):

* a hit with an invalid time, or with ``age >= L``, is late: its slot has
  been read or lies outside the ring, and the hit is dropped and counted in
  DROP_LATE;
* a hit whose slot already holds 16 hits is dropped and counted in DROP_FULL;
* any other hit is written at index ``count`` of its slot, and the count
  increments. It is counted in ACCEPTED.

An RPC SRAM is organised in the same way, with at most two clusters a slot.
A third cluster of a crossing is dropped and counted in DROP_FULL. The RPC
late rule is ``age >= L - 1``, because its reader runs one crossing ahead.

Readers
~~~~~~~

At the start of every crossing ``C`` each DT reader reads the slot of crossing
``C - L`` completely, in index order, and clears its count. The reads take at
most 16 of the crossing's 25 SRAM cycles. The hits go to the tile's hit port
one per cycle, in the order in which they were written, and the batch ends with
a ``hit_end`` marker that carries the batch's crossing number. A marker is sent
for every crossing, with or without hits, and consecutive markers are 25
cycles apart.

The lag covers the front end's latency and the FIFO wait. With a latency of
``F`` crossings between a hit's time and its arrival at the pin, the lag must
be at least ``F + 2`` for hits (one crossing of FIFO wait, one for the read)
and ``F + 3`` for clusters, whose reader runs one crossing ahead. The default
lag is 6.

Each RPC reader reads, at the start of crossing ``C``, the slot of crossing
``C - L + 1``, one crossing ahead of the DT readers, and writes its clusters
into the cluster history at the matcher. A segment of batch ``X`` therefore
always finds the clusters of crossing ``X + 1`` in the history. The RPC ring's
late rule is accordingly ``age >= L - 1``.

Hit window
~~~~~~~~~~

The tile keeps the hits of the last 17 crossings, the 16-crossing drift window
and the crossing of hit phase. Each of the four layers has a circular buffer of
16 entries, so the entries of a layer are always in arrival order. A hit that
finds its layer full is dropped and counted (window overflow). The tile counts
batches with its own five-bit batch sequence number, which every entry keeps.
Entries of batch ages 16 to 23, counted from batch ``X``, leave the window
when the end-of-crossing marker of ``X`` leaves the former. The hits of batch
``X + 1`` start to arrive while ``X`` is still being enumerated, so whether an
early hit of ``X + 1`` finds the entries of ``X - 16`` still present depends
on the former's load. The overflow check counts the entries that are present.
A layer overflows only when 16 hits fall into it within 17 crossings, which
is far above the occupancy of a working chamber.

For the batch being enumerated, crossing ``X``, the relative time of a hit of
batch age ``d = X - batch`` (0 to 16) is

``r = 32 * (16 - d) + phase``

where ``phase`` is the hit time's bits 4:0. Relative times run from 0 to 543,
so the fit works on ten-bit values, free of the orbit wrap. The base time of
the crossing is ``B = (32 * (X - 16)) mod 114048``.

Candidate former
~~~~~~~~~~~~~~~~

A combination is a set of three or four hits, one a layer, whose newest hit
(the anchor) belongs to crossing ``X``, and whose cells all lie within the
eight-cell window ``c_anchor - 4 <= c <= c_anchor + 3``. The other hits of a
combination arrived before the anchor: they belong to older batches, or to
batch ``X`` ahead of the anchor. Every combination is so formed exactly once.

For each combination the former issues every left-right laterality
hypothesis, 16 for four hits and 8 for three. Hypotheses are numbered in one
canonical order per crossing:

1. Pass 1 takes the anchors in arrival order and, for each, every 4-hit
   combination, iterating the other three layers with the lowest layer
   outermost and each layer's hits in arrival order.
2. Pass 2 takes the anchors again in arrival order and, for each, every 3-hit
   combination: the anchor with two of the other three layers, the layer pairs
   in ascending order, each layer's hits in arrival order.
3. Within a combination, hypothesis ``k`` (0 to 15, or 0 to 7) gives the hit
   of the ``j``-th present layer, in ascending layer order, the laterality
   ``s_j = +1`` (right) where bit ``j`` of ``k`` is 1, else ``-1``.

The first ``25 * FIT_LANES`` hypotheses of this order are evaluated. The rest
are dropped and counted, 4-hit and 3-hit apart, so the tile never falls behind
the crossing clock. With three lanes the 75 evaluated hypotheses cover four
full 4-hit combinations and all 4-hit hypotheses are issued before any 3-hit
one. The former keeps every lane busy in every cycle while it has hypotheses,
across crossing boundaries too, and follows the end of a batch by an
end-of-crossing marker to every lane. It issues one row of ``FIT_LANES``
hypotheses a cycle, so a full budget takes 25 cycles, and it counts the
combinations of each anchor as the hits arrive, so the dropped hypotheses are
known without being enumerated.

The former holds up to four batches. A batch that ends while two earlier
batches are not yet fully issued is skipped: none of its hypotheses is
evaluated, all are counted as dropped, and its marker and statistics still
follow in order. A batch that finds all four places taken is lost, and its
dropped hypotheses are added to the next report. A full budget takes exactly
the 25 cycles between batches, so neither is expected in operation, but both
are defined and counted.

Fit lanes
~~~~~~~~~

A fit lane takes one hypothesis a cycle. The tile's configuration gives the
half-cell drift time ``TMAX`` in time units and the derived constants listed
under Configuration. Each hypothesis carries the values of the set in force
when the first hypothesis of its crossing was issued, down the whole lane.

Layers are at ``z = 2i - 3`` (-3, -1, 1, 3) in units of half the layer pitch
(6.5 mm). Layers 1 and 3 are staggered by half a cell, ``st = i mod 2``. For
each present layer ``i`` with cell ``c``, relative time ``r`` and laterality
``s``:

``Y_i = (2c + st) * TMAX + s * r``

**Crossing time.** The layer set chooses the orthogonal vectors of the table
below. For three layers ``N = e . Y`` and ``D = e . s``. For four layers
``a = e1 . s``, ``b = e2 . s``, ``N = 5a (e1 . Y) + b (e2 . Y)`` and
``D = 5a^2 + b^2``. Where ``D`` is negative, both signs are changed. A
hypothesis with ``D = 0`` is invalid. Otherwise

``T0 = floor(N * R(D) / 2^16)``, with ``R(D) = floor((2^17 + D) / (2D))``

.. list-table:: Fit weights by layer set
   :header-rows: 1

   * - layers
     - T0 vector(s)
     - intercept w0 / d0
     - slope w1 / d1
   * - 0 1 2 3
     - e1 = (1,-1,-1,1), e2 = (-1,3,-3,1)
     - (1,1,1,1) / 4
     - (-3,-1,1,3) / 20
   * - 0 1 2
     - (1,-2,1)
     - (1,4,7) / 12
     - (-1,0,1) / 4
   * - 1 2 3
     - (1,-2,1)
     - (7,4,1) / 12
     - (-1,0,1) / 4
   * - 0 1 3
     - (2,-3,1)
     - (8,9,11) / 28
     - (-4,-1,5) / 28
   * - 0 2 3
     - (1,-3,2)
     - (11,9,8) / 28
     - (-5,1,4) / 28

These are the least-squares solutions of ``Y_i - s_i T0 = x0 + m z_i`` for the
unknown crossing time, intercept and slope. For three layers the solution is
exact and the vector is the one orthogonal to (1, z) over the present layers.

**Drift times and positions.** ``delta_i = r_i - T0`` and
``x_i = (2c_i + st_i) * TMAX + s_i * delta_i``, in time units. The hypothesis
is invalid unless every ``-16 <= delta_i <= TMAX + 16`` and
``0 <= T0 <= 543``.

**Chi-square.** For four hits, with ``S0 = sum x_i`` and ``S1 = sum z_i x_i``,
``q_i = 20 x_i - 5 S0 - z_i S1``. If any ``|q_i| > 4095`` the chi-square is
65,535, else ``chi2 = min(65535, floor(sum q_i^2 / 256))``. A 3-hit fit has
no degree of freedom and its chi-square is 0. A 4-hit hypothesis with
``chi2 > CHI2_CUT`` is invalid.

**Outputs.** With ``P0 = w0 . x`` and ``P1 = w1 . x``:

* ``t0 = (B + T0) mod 114048``;
* ``position = sat16(floor(P0 * VP(d0) / 2^16) + WIRE_OFFSET)``;
* ``slope = sat12(floor(P1 * VS(d1) / 2^16))``.

``sat16`` and ``sat12`` clamp to the two's complement range.

The configuration set in force for a crossing is the one active when the
former issues that crossing's first row of hypotheses. Position and slope are
needed only for the winner, so they are computed once a crossing, after the
lanes' results are merged.

**Key.** A valid result has the 20-bit key ``{quality[3:0], chi2[15:0]}`` with
quality 0 for four hits and 1 for three. A lower key is better.

Best segments
~~~~~~~~~~~~~

A result of batch ``X`` with relative time ``T0`` belongs to its fitted
crossing ``F = (X - 16 + floor(T0 / 32)) mod 3564``, the crossing that its t0
points to. The tile keeps the best segment of every fitted crossing and queues
it once, after batch ``F + 16``, the last batch that can reach ``F``: a later
batch ``X'`` gives ``F' >= X' - 16 > F``. One muon therefore gives one segment
however its hits fall into batches, and two muons whose newest hits share a
crossing keep a segment each when their fitted crossings differ. Two muons of
one fitted crossing give one segment, the better.

Within a batch the results first compete by cell class, the bits 4:3 of the
cell number of the combination's lowest present layer. Every laterality of a
combination has the same class, and so do the combinations of one muon unless
its track crosses a boundary of the eight-cell groups, while two muons in one
superlayer fall into different classes unless their cells differ by a multiple
of 32 or lie in one group. Each lane ends in four best-segment slots, one a
class. In every cycle a valid result goes to the slot of its class and
replaces the content when the slot is empty or the result's key is strictly
lower. The slot is chosen by bits that the last pipeline stage registers, so
the loop holds the slot register, a 20-bit magnitude compare and a 2:1 select,
as before. Every hypothesis carries its crossing tag, and the slots are
captured and cleared where the end-of-crossing marker reaches the lane's
output, so that no result moves into another batch.

At the capture the lanes' slots of each class are merged: the lowest key
wins, and between equal keys the lowest canonical hypothesis number. The best
of a class does not depend on which lane a hypothesis went to. The batch then
has up to four candidates, which pass one a cycle, class 0 first, through the
merge pipeline, where each gets its t0, position and slope from the batch's
configuration bank. The former issues an end-of-crossing marker at least five
cycles after the previous one, holding back a row that would bring it earlier,
so the four candidates of one batch have left the capture registers before the
next batch is captured.

The candidates then enter the crossing table, whose eight entries each hold
one fitted crossing (its 12-bit crossing number), the best segment found for
it, its key, its hypothesis number and the batch sequence number that wrote
it. A candidate replaces the entry of its fitted crossing when it is better:
from the entry's own batch it needs a lower key, or an equal key and a lower
hypothesis number, and from a later batch a strictly lower key. A candidate
whose fitted crossing has no entry takes the lowest free entry. With all eight
in use it is turned away and counted in SLOT_FULL. This update also completes
in one cycle, since the next candidate can name the same crossing: the loop is
eight 12-bit equalities, a 27-bit compare selected by the batch test, and the
lowest-free priority.

After the last candidate of batch ``X`` has entered, every entry whose fitted
crossing lies 16 to 1,781 crossings before ``X`` leaves the table for the
eight-entry segment queue, the oldest first, one a cycle. In operation that is
the entry of ``X - 16`` alone, but a batch that the former lost sends no
marker, and the next batch then releases both crossings, so no entry is left
behind. A realignment and a core reset clear the table.

A segment that finds the queue full is dropped and counted. The queue is full
by its count before a pop in the same cycle, so a segment that arrives with a
pop of a full queue is dropped too. The stat port reports each batch once,
after its releases, with the number of candidates that the table turned away
(SLOT_FULL) beside its other counts, and with the numbers of its releases that
entered the queue and that found it full, 0 to 8 each, so that SEGMENTS and
QUEUE_DROP count every release, also the several of a batch after a lost one.

Timing of the tail. The slots are captured in the cycle that the marker
reaches the lane's output, or one cycle later where the marker's own row gave
a result, so that the row's result is in its batch. The drain always takes
four steps, one a class, whether or not a class has a candidate, so that its
timing does not depend on the data. The table's releases begin in the second
cycle after the batch's last candidate, and an entry that a release empties
is free to a candidate in the same cycle. A configuration take waits for the
bank to be held no longer than the batch's last candidate, at most 19 cycles.
The merge pipeline, the table and the queue's write side run on a clock gated
by their own activity, held on in scan shift.

Within a class and batch only the best result survives, as the whole batch's
best did before. A 3-hit combination's lateralities all have chi-square 0, so
the lowest hypothesis number among them is kept, and where that is a wrong
laterality its segment carries the wrong fitted crossing. Two muons of one
class in one batch give one segment. Both stay limits of the design.

The slots, the capture registers and the crossing table add about 2,200
registers to the tile: three more slots of 126 bits in each lane, four capture
entries and eight table entries of about 107 bits, or about 4,500 cells with
their compare and select logic.

RPC matcher
~~~~~~~~~~~

The top pops each tile's queue into a matcher lane of its own, one segment in
flight a lane. A lane takes its tile's next segment once its previous result
has been granted at the output, and checks the history when it is granted the
read port. During an output stall up to three segments of a tile are
therefore past the check: in its lane, in the arbitration register and in the
output register. The cluster history is written by the RPC readers at crossing
``C - L + 1``, each slot tagged with its crossing number and holding up to four
clusters (two a stream). A segment of fitted crossing ``F`` leaves its tile
after batch ``F + 16`` has drained, so the history covers the 17-crossing
window, the tile's pipeline with the drain, and eight crossings of queue wait,
with one crossing on each side. The worst age at the matcher grows only by
the drain and the releases, a few cycles, but a segment now waits in its tile
until batch ``F + 16`` even when all its hits came early. The history holds 36
crossings in a ring of its own, indexed by a write pointer that counts modulo
36, so that a segment of age 34 still finds ``F - 1``.

For a segment of fitted crossing ``F``, with ``H`` the newest crossing in the
history, ``age = (H - F) mod 3564``. If ``age > 34`` the crossing has left the
history: the segment goes out unmatched with history_miss set, and is counted
in HISTORY_MISS. Otherwise up to four clusters are selected, first those of
crossing ``F``, then ``F - 1``, then ``F + 1``, each crossing in the order
stream 0 first and then stream 1, each stream in arrival order. A segment for
which more than four clusters qualified is counted in CLUSTER_OVERFLOW.

Each selected cluster is compared in position, with
``dpos = 4 * cluster position - segment position`` (17 bits). A cluster
matches when ``|dpos| <= MATCH_WINDOW``. The matched cluster is the one of
smallest ``|dpos|``, the earlier in selection order between equals. The
eight lanes share one history read port and one compare and refinement
pipeline of four comparators, granted round robin one cycle ahead, so one
segment a cycle is matched against its four clusters. Eight lanes with their
own read ports, comparators and refinement came to 59,500 cells, above the
top's size limit, and the matcher needs eight segments a crossing at most.
A matched
segment takes the cluster's time and the refined slope

``slope' = sat12(slope + floor(dpos * MATCH_GAIN / 1024))``

Output
~~~~~~

The output stage arbitrates the eight matcher lanes round robin onto the
64-bit superprimitive stream, starting after the lane last granted. The
round robin orders only the segments that wait at the stage together: each
half's transport brings one segment a cycle, so equal segments of all tiles
reach the stage over four cycles. The latency from a segment leaving a tile's
queue (the cycle of its seg_valid and seg_ready transfer) to its superprimitive
at the output port (the cycle of its sp_valid and sp_ready transfer) is at most
9 cycles without contention:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - tile queue transfer into the collector register beside the tile
   * - 1
     - round-robin select of the half's collectors into its transport register and transport to the matcher lane; history position computed and the read port requested
   * - 2
     - three crossings read from the history, the first four clusters selected, misses and overflows counted
   * - 3
     - position differences and window compare
   * - 4
     - best match selected, the lane's time and slope fetched
   * - 5
     - refinement written back into the lane
   * - 6
     - output arbitration
   * - 7
     - output register in the band below the north edge's pins, which are reached on M7 over the upper tiles
   * - 8
     - transfer at the port

The latency without contention is therefore 8 cycles, one under the bound.
The output stage holds two superprimitives, in the arbitration register, which
is loaded only when empty, and in the output register. During a stall of
sp_ready the first waits in the output register and the next one granted waits
in the arbitration register. The two leave in consecutive cycles, and the
round robin continues after the second one's lane. Otherwise the stream
carries at most one superprimitive every two cycles, 12.5 a crossing against
the eight that the tiles can send.

The LATENCY register records the largest and the last latency seen, in
cycles, counted by an age field that travels with each segment.

Configuration
-------------

Software writes the shadow set and makes it active with one write of
CONTROL.COMMIT. The active set lies in the axi_clk domain, and each core_clk
unit that reads it keeps a copy of the fields that it uses, loaded while
ACTIVE_CHANGED stands after a commit or an AXI reset. A copy's load is held
off at every axi_clk edge where the active set takes a value (a commit, or
the AXI reset), so a copy takes only a value that has stood for at least one
core cycle, also when a second commit or an AXI reset follows a commit at
once. The copies therefore carry no hold check from the active set (a hold
exception whose condition the bench asserts at every axi_clk edge), and the
units never see a value that changes at their own clock edge. The config bus
repeats the tile part of the active set without pause, one word a crossing, so
it costs little idle power. It forms each word in cycles 2 to 19 of a crossing,
the products on one shared serial multiplier, and sends it in cycle 20. A
commit, an AXI reset and the end of a core reset each restart the pass at word
0. The tile stages the words of a pass and takes the set only after it has
received words 0 to 8 in order without a restart, at the next crossing strobe,
which the top makes in cycle 0. A word 0 that arrives before that strobe
discards the pass, and the tile keeps its old set until the next pass is
whole. The bus therefore sends word 0 only once the count has shown cycle 0
since it sent its last word, so every tile takes each pass that the bus sends
whole. A bc0 that loads the timer, the first one after a core reset or one out
of place, resumes the count at cycle 2 from whatever cycle it shows. A load in
cycles 0 to 19 leaves the word in hand to be formed again from its start, and
that word is still sent whole in the resumed crossing. A load in cycles 20 to
24 of the crossing in which word 8 went out skips cycle 0, so word 0 waits one
crossing and the tiles take that pass at the strobe that ends the resumed
crossing. Every other load leaves the pass's timing as it was. A tile
therefore never holds a mixture of two sets, and every fit of one crossing
uses one set.

The tile holds two banks of the set. Each crossing carries the bank that its
first row was issued with through the lanes and the merge, and a take writes
the other bank. A take waits while a crossing issued with that bank is still
in flight, which is at most 15 cycles, because the last crossing of the old
bank leaves the merge 14 cycles after its marker was issued.

.. list-table:: Config bus words
   :header-rows: 1

   * - word
     - value
   * - 0
     - TMAX
   * - 1
     - CHI2_CUT
   * - 2
     - WIRE_OFFSET of this tile
   * - 3
     - VP(4) = floor(VDRIFT * 16384 / 2^16)
   * - 4
     - VP(12) = floor(VDRIFT * 5461 / 2^16)
   * - 5
     - VP(28) = floor(VDRIFT * 2341 / 2^16)
   * - 6
     - VS(4) = floor(VDRIFT * 80660 / 2^16)
   * - 7
     - VS(20) = floor(VDRIFT * 16132 / 2^16)
   * - 8
     - VS(28) = floor(VDRIFT * 11523 / 2^16)

VP(d) is the drift velocity over the intercept divisor, and VS(d) the drift
velocity times 512 over 104 (the half layer pitch in 1/16 mm) and the slope
divisor, so that each fitted value needs one product. The constants are
``round(2^16 / d)`` and ``round(2^16 * 512 / (104 d))``. VDRIFT and TMAX
must agree: ``TMAX * VDRIFT / 2^16`` is the half cell, 336 (21 mm). The
defaults, 492 and 44,734 (54.6 um/ns), give 335.8.

A full pass takes 9 crossings, and 10 when a load skipped cycle 0 before its
word 0. After a core reset the feeders stay not ready
until the timer is aligned and one whole pass has been sent since the tiles
left reset.

The reader lag is taken only when core_rst_n ends, because a change moves
hits between slots.

Realignment
~~~~~~~~~~~

An unexpected bc0 realigns the timer, and every ring, window and queue then
holds data of the old time base. The top therefore flushes the datapath for
16 cycles: the feeders go not ready and discard their FIFOs and slot counts,
the readers stop, the tiles are held in reset (window, former, lanes and
queue), and the cluster history and matcher lanes are cleared. Counters and
configuration are kept. The config bus does not restart its pass, and the
feeders wait, as after a core reset, for a whole pass whose word 0 was sent
after the tiles left the flush. Hits in flight at the realignment are lost and not
counted.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - source
   * - core_clk
     - core_clk
     - 1.0 ns
     - board PLL
   * - axi_clk
     - axi_clk
     - 2.0 ns
     - board PLL, divided from core_clk, rising with every other rising edge of core_clk

axi_clk enters on its own port, so it keeps running through a core reset and
the board's AXI master shares it. The two clocks are timed together. The board
must hold the skew between the two clock pins within 50 ps, and the
constraints add 50 ps of inter-clock uncertainty, for setup and for hold, in
both directions, because an ideal alignment would hide a hold failure at the
boundary. Only the top has axi_clk.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
     - use
   * - core_rst_n
     - core_clk
     - 16 core_clk cycles
     - timer, feeders, readers, tiles, matcher, output, counters, config bus
   * - axi_rst_n
     - axi_clk
     - 8 axi_clk cycles
     - AXI slave and configuration registers

Both resets are active low and asynchronous at the pins. Each passes through a
two-stage synchronizer in its own domain and acts synchronously from then on,
because ASAP7's scan flops have no asynchronous reset. Only control state is
reset. Every clock gate over reset registers is forced open while its
domain's reset acts, so those registers see it. Gates over data registers
alone (the configuration copies and the counters' read chain) are not. The minimum lengths cover the synchronizer (2 cycles),
the distribution registers (2 at the top, 1 in the tile), one cycle for the
gates to open and the deepest handshake.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - scan_en
   * - func
     - core_clk 1.0 ns, axi_clk 2.0 ns
     - 0
   * - shift
     - core_clk and axi_clk at 4.0 ns (250 MHz)
     - 1

Scan is full. The chains are per clock domain, no chain crosses clocks and no
chain ends on a synchronizer's first stage. The tile has two chains
(scan_in[1:0], scan_out[1:0]). The top has nine: chains 0 to 7 are core_clk
chains, chain k running through both chains of tile k, and chain 8 holds the
axi_clk registers. The scan ports are declared in the RTL of both levels, with
outputs tied low until stitching.

Clock gating is used throughout, with ICG cells behind ``clock_gate`` and their
test enable on scan_en. Leaf gates hold each register group. Because the idle
target counts the clock tree above the leaf gates, each tile has a root gate
over its window and former, enabled while hits are held in the window or a
batch is not yet issued to the lanes, and a back gate over its lanes and
merge, enabled while hypotheses or end markers are in flight. The top gates
each feeder and reader group the same way. A feeder's root gate is open at
each crossing start and while a word is at its pins, in its skid register or
anywhere in its write FIFO, ring included.

Pipeline and timing
-------------------

Every tile port is registered on the tile side, and every top port has a
register within reach of its edge. Drift-velocity and geometry values reach
each tile through the registered config bus, and each lane keeps its own copy,
so no net fans out to every lane. No multicycle path is planned.

The best-segment loop is a slot register, a 20-bit magnitude compare and a
2:1 select back into the register, in one cycle. The crossing table's update
is a second one-cycle loop (see Best segments), and both are measured. The fit lanes are pipelined so
that no stage holds more than one partial product tree. Their depth is set by
placed timing at the slow corner with scan flops, clock gates, 5% OCV and
uncertainty in.

.. list-table:: Timing targets
   :header-rows: 1

   * - item
     - value
   * - setup and hold uncertainty
     - 30 ps and 8 ps
   * - hit and RPC inputs, bc0, sp_ready
     - 500 ps input delay
   * - dt_ready, rpc_ready, sp_valid, sp_data
     - 450 ps output delay
   * - AXI inputs and outputs, against axi_clk
     - 0.8 ns
   * - corners
     - setup at SS, 0.63 V, 100 C; hold at SS and FF
   * - derates
     - 5% early and late; 10% on the SRAMs, which have a typical view only

Port budgets count from the mean clock arrival at the registers, and minimum
delays are 0 ns.

At the top the mean is taken over two different sets of registers. The top's
own timing, with each tile as its timing view, counts the top's 14,309
core_clk registers alone, while chip integration times the whole block, whose
121,101 core_clk registers are 88% tiles' registers. The top's tree takes
each tile's clock pin as one sink, so the whole block's reference lies earlier
or later than the top's by the difference of the two means, which depends on
the tree of each layout. Flat timing prints these means (``make check-flat
FLAT_LEVELS=--levels``):

.. list-table:: Mean clock arrival at core_clk's registers, routed, flat timing
   :header-rows: 1

   * - layout
     - corner
     - top's registers
     - tiles' registers
     - all registers
     - difference
   * - top-route-7
     - SS
     - 507.0 ps
     - 490.2 to 492.8 ps
     - 493.0 ps
     - 14.0 ps
   * - top-route-7
     - FF
     - 308.4 ps
     - 296.2 to 298.9 ps
     - 298.5 ps
     - 9.9 ps
   * - top-route-8
     - SS
     - 519.5 ps
     - 500.2 to 507.7 ps
     - 504.6 ps
     - 14.9 ps
   * - top-route-8
     - FF
     - 308.5 ps
     - 301.3 to 303.2 ps
     - 303.0 ps
     - 5.5 ps
   * - top-route-10
     - SS
     - 520.4 ps
     - 505.8 to 529.1 ps
     - 517.9 ps
     - 2.5 ps
   * - top-route-10
     - FF
     - 318.4 ps
     - 308.2 to 333.2 ps
     - 320.6 ps
     - -2.2 ps
   * - top-route-11
     - SS
     - 498.2 ps
     - 482.7 to 492.0 ps
     - 488.1 ps
     - 10.1 ps
   * - top-route-11
     - FF
     - 300.0 ps
     - 292.3 to 297.1 ps
     - 295.7 ps
     - 4.3 ps
   * - top-route-12
     - SS
     - 497.1 ps
     - 486.8 to 492.9 ps
     - 490.9 ps
     - 6.2 ps
   * - top-route-12
     - FF
     - 297.2 ps
     - 291.4 to 298.9 ps
     - 295.5 ps
     - 1.7 ps

An earlier reference takes that much hold from every core_clk input path and
that much setup from every core_clk output path, and gives it back to the
other two. The top's repair therefore keeps 15 ps more hold on the inputs and
15 ps more setup on the outputs, scan ports included. The margin is the larger
difference of top-route-7 (14.0 ps at SS) and 1 ps for the distance between a
reference register and its mean. One margin serves both corners, because a
port delay cannot differ by corner. The margin is a setting of the flow, and
sign-off and the timing views keep the budgets above. The AXI ports need none,
since the tiles hold no axi_clk register. The spread of the differences
between layouts (9.9, 5.5, -2.2, 4.3 and 1.7 ps at FF) comes from the tree, which is
built anew on each placement, so a layout whose difference passes the margin
fails flat timing rather than going unseen.

Floorplan
---------

The top is a 2:1 rectangle. The tiles stand in two rows of four, the lower row
T0 to T3 and the upper row T4 to T7, west to east, with vertical channels of
at most 12 um between tile columns. A central band between the rows holds the
top's logic: feeders and readers beside their SRAMs, and the matcher, the
output stage, the crossing timer and the configuration registers in the
centre.

The SRAMs stand upright (8.36 um wide, 42.0 um tall) in the channels between
tile columns, each beside its own tile and at the end of its channel nearest
the band. An SRAM with its 1 um halo fits a 12 um channel and leaves a gap of
about 2.6 um on its pin side, where the pin wires run along the channel to the
band.

.. list-table:: SRAM places
   :header-rows: 1

   * - channel
     - SRAMs, band end first
     - pins face
   * - T0 and T1
     - DT0, DT1
     - west
   * - T1 and T2
     - RPC0
     - west
   * - T2 and T3
     - DT2, DT3
     - east
   * - T4 and T5
     - DT4, DT5
     - west
   * - T5 and T6
     - RPC1
     - west
   * - T6 and T7
     - DT6, DT7
     - east

The plan turned the SRAMs R90 into two sub-rows of the band. That does not
route: turned, the SRAM's M4 pins lie along a horizontal edge, and the M4
enclosure of every access via runs into the macro's own M4 obstruction (1,243
to 1,675 violations in a route of the SRAM nets alone, against none upright).
Upright SRAMs in the band would make it 44 um tall and leave the top's cells
at about 22% of the free area. In the channels they take no area that the
tiles do not already leave, and a route of the SRAM nets alone had no
violation, with the farthest pin 87 um from the band.

.. list-table::
   :header-rows: 1

   * - tiles
     - orientation
     - all signal pins face
   * - T0 to T3
     - R0
     - the central band (north)
   * - T4 to T7
     - MX
     - the central band (south)

In its own frame the tile has all its signal pins on its north edge. Its power
pins on M6 run the full width of the tile, so a mirrored copy still crosses
the top's M7 straps.

The south edge carries the ``dt_``, ``rpc_`` and ``bc0`` pins, each stream
under the tile column beside its SRAMs. The north edge carries ``sp_``,
``s_axi_``, clocks and resets near its centre. Scan pins sit on the west and east edges. The clock enters at
the centre of the north edge and runs as a trunk to the centre of the band,
then along it.

.. list-table:: Layers
   :header-rows: 1

   * - level
     - signals
     - power
   * - fit_tile
     - M1 to M6
     - rails, straps up to M6, pins on M6
   * - spb_top
     - M1 to M7, with M7 pins and their access at the die edge
     - M7 straps, M8 and M9 mesh, feed points on M9

The outline follows from the utilization targets. The tile core is its cell
area over 0.58. The top's free area is the core less the tiles, the SRAMs and
their halos, and the channels beside the tiles, which carry no rows: cells
placed beyond the SRAMs pulled the AXI and link registers away from their
pins, and cells placed in an SRAM's 2.6 um pin gap took the tracks of the 74
pin wires that run down it to the band (run top-route-5). The target is for the top's standard cells to fill 52% of the
free area. The mouth of each channel, between the SRAM stack's halo and the
band, holds rows and counts as free. The floorplan scripts derive the band
height and the tile's aspect ratio from the fill, rounding the height up to a
pair of rows so that the fill stays at or under the target, and print the
derivation and the free area as placed, which the floorplan check measures
the same way.

Every net between the band's west and east halves crosses the middle of the
die on M2, M4 or M6, since the tiles block M1 to M6 and M7 runs upright. The
top's target fill of 52% makes the band about 27 um tall: 27.46 um with the
tile of the best segment per fitted crossing, with the die 533.628 x 268.920 um
(143,503 um2, against a limit of 143,620 um2). A 27 um band has 750 tracks of
M2, 562 of M4 and 421 of M6 at the middle. At 52% the cells' pins and local wiring take most of M2, and
the router gave 913 tracks of capacity there. Wires that run along the band
between neighbouring units need about half of it, so the nets that cross the
middle must stay under about 450.

In a trial at 52% with the partition of the first layouts, 885 nets crossed
the band's middle and global route overflowed: 192 segment wires to the
matcher lanes, 179 statistics wires to the counters, 159 RPC feeder wires, 71
matcher wires and 45 configuration wires. The north edge strip, 1.08 um
between the die edge and the upper tiles, held another 497 overflows of AXI
and link wires. The partition and the floorplan are therefore arranged so that
only narrow, registered buses cross the middle:

- Each tile's counters (HYPOTHESES to SLOT_FULL) stand in a tile_counters
  unit beside the tile. The counter address is broadcast along the band, each
  unit registers the word that it holds, and the words of each half are
  OR-combined in registered steps towards the centre, so 32 data wires cross
  from each half in place of every tile's event wires.
- The collector registers beside the four tiles of a half feed one transport
  register for the half, granted round robin, so one segment and its lane
  number cross from each half in place of four. The matcher lanes stay at the
  centre beside the shared read port and compare pipeline, because a lane
  beside its tile would send its 64-bit result back across the band.
- The RPC feeders, readers and the cluster history stand at the band's centre
  beside the shared matcher logic, next to the RPC SRAMs in the middle
  channels. They are not fenced there: with their logic the shared units are
  about 14,500 cells, and a fence of that size crowded the band's centre. The
  matcher's cells keep one free site on each side instead, so that its
  compare and select logic does not pack the low layers. In the routed top
  (top-route-5) the placer kept the matcher lanes, the transports and the RPC
  feeders near the centre (x = 228 to 301 um, the centre at 267 um) but moved
  the cluster history (3,134 cells, median x = 41 um), its compare stage and
  the RPC readers (x = 97 to 101 um) to the band's free west end; that layout
  meets timing and routes, but it does not hold this placement of the history.
- The north edge's AXI and link pins are on M7 over the upper tiles and their
  wires drop straight into the band, and the edge strips carry no top wiring
  below M7.

.. list-table:: Nets across the band's middle at 52%
   :header-rows: 1

   * - class
     - first partition (trial)
     - this partition, expected
   * - segments to the matcher
     - 192
     - about 70, one half's transport
   * - statistics to the counters
     - 179
     - about 45, one half's read word and address
   * - RPC feeders
     - 159
     - few, the feeders stand at the centre
   * - matcher
     - 71
     - 71
   * - configuration
     - 45
     - 45

The segment latency keeps its stages, because the round-robin select sits in
front of the transport register. A segment that waits for its half's
transport is in contention, and the counter read takes four more core cycles,
which the AXI read absorbs.

Power
-----

Static IR drop is at most 3% per rail across both levels: 1.0% in the tile
and 2.0% at the top. Each SRAM counts as 3 mW. Idle standard-cell power
(no hits for 2,000 cycles, clocks running) is at most 15% of full load.
