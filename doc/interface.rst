Interface specification
=======================

This document gives what is seen at the ports and registers of ``spb_top`` and
``fit_tile``: every port, every register, each reset and the outcome wherever
requests meet on one address or resource. Formats of hits, clusters, segments
and superprimitives are those of the specification's Data formats section.

Top ports
---------

All streams use valid/ready: a word transfers on a rising core_clk edge where
both are high. A source holds its word and valid until the transfer.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - meaning
   * - core_clk
     - 1
     - in
     -
     - 1.0 GHz core clock
   * - axi_clk
     - 1
     - in
     -
     - 500 MHz, rising with every other rising edge of core_clk
   * - core_rst_n
     - 1
     - in
     - async
     - core reset, active low
   * - axi_rst_n
     - 1
     - in
     - async
     - AXI reset, active low
   * - bc0
     - 1
     - in
     - core_clk
     - one-cycle pulse: this cycle is cycle 0 of crossing BC0_CROSSING
   * - dt_valid
     - 8
     - in
     - core_clk
     - bit k: stream k has a hit
   * - dt_data
     - 256
     - in
     - core_clk
     - bits 32k+31 to 32k: hit of stream k (superlayer k)
   * - dt_ready
     - 8
     - out
     - core_clk
     - bit k: feeder k takes a hit
   * - rpc_valid
     - 2
     - in
     - core_clk
     - bit j: stream j has a cluster
   * - rpc_data
     - 64
     - in
     - core_clk
     - bits 32j+31 to 32j: cluster of stream j
   * - rpc_ready
     - 2
     - out
     - core_clk
     - bit j: feeder j takes a cluster
   * - sp_valid
     - 1
     - out
     - core_clk
     - a superprimitive is offered
   * - sp_data
     - 64
     - out
     - core_clk
     - the superprimitive
   * - sp_ready
     - 1
     - in
     - core_clk
     - the link takes it
   * - s_axi_awaddr
     - 12
     - in
     - axi_clk
     - write address (byte address, bits 1:0 ignored)
   * - s_axi_awvalid, s_axi_awready
     - 1, 1
     - in, out
     - axi_clk
     - write address handshake
   * - s_axi_wdata
     - 32
     - in
     - axi_clk
     - write data
   * - s_axi_wstrb
     - 4
     - in
     - axi_clk
     - byte strobes
   * - s_axi_wvalid, s_axi_wready
     - 1, 1
     - in, out
     - axi_clk
     - write data handshake
   * - s_axi_bresp
     - 2
     - out
     - axi_clk
     - write response
   * - s_axi_bvalid, s_axi_bready
     - 1, 1
     - out, in
     - axi_clk
     - write response handshake
   * - s_axi_araddr
     - 12
     - in
     - axi_clk
     - read address
   * - s_axi_arvalid, s_axi_arready
     - 1, 1
     - in, out
     - axi_clk
     - read address handshake
   * - s_axi_rdata
     - 32
     - out
     - axi_clk
     - read data
   * - s_axi_rresp
     - 2
     - out
     - axi_clk
     - read response
   * - s_axi_rvalid, s_axi_rready
     - 1, 1
     - out, in
     - axi_clk
     - read data handshake
   * - scan_en
     - 1
     - in
     -
     - scan shift enable, 0 in functional mode
   * - scan_in
     - 9
     - in
     -
     - chains 0 to 7 on core_clk, chain 8 on axi_clk
   * - scan_out
     - 9
     - out
     -
     - chain outputs, low until the chains are stitched

Tile ports
----------

Every tile input is registered inside the tile, and every output comes from a
register. The tile has core_clk alone. Its reset input is synchronous and is
driven by the top's reset distribution.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - core_clk
     - 1
     - in
     - core clock
   * - core_rst_n
     - 1
     - in
     - synchronous reset, active low, from the top's distribution
   * - hit_valid
     - 1
     - in
     - a hit of the current batch
   * - hit_end
     - 1
     - in
     - end of a batch; never high with hit_valid
   * - hit_data
     - 26
     - in
     - with hit_valid: hit bits 25:0; with hit_end: bits 11:0 give the batch's crossing number
   * - seg_valid
     - 1
     - out
     - the queue's head segment is offered
   * - seg_ready
     - 1
     - in
     - the top takes it
   * - seg_data
     - 62
     - out
     - the segment
   * - cfg_valid
     - 1
     - in
     - a config bus word
   * - cfg_addr
     - 4
     - in
     - word number 0 to 8
   * - cfg_data
     - 17
     - in
     - word value
   * - xing_strobe
     - 1
     - in
     - one cycle at each crossing boundary
   * - stat_valid
     - 1
     - out
     - one cycle a crossing: the crossing's statistics
   * - stat_hypotheses
     - 8
     - out
     - hypotheses evaluated for the crossing
   * - stat_drop4
     - 16
     - out
     - 4-hit hypotheses dropped, saturating
   * - stat_drop3
     - 16
     - out
     - 3-hit hypotheses dropped, saturating
   * - stat_overflow
     - 5
     - out
     - hits dropped by the window since the last report
   * - stat_queue_drop
     - 4
     - out
     - segments that the batch's releases found the queue full for, 0 to 8
   * - stat_segment
     - 4
     - out
     - segments that the batch's releases put into the queue, 0 to 8
   * - stat_slot_full
     - 8
     - out
     - candidates of the batch that the crossing table turned away, reported with the batch's other counts
   * - scan_en
     - 1
     - in
     - scan shift enable
   * - scan_in
     - 2
     - in
     - chain inputs
   * - scan_out
     - 2
     - out
     - chain outputs

The tile's hit port never stalls. A batch may hold up to 16 hits, and a tile
receives one batch a crossing. The segment port is a valid/ready stream. The
stat port reports once for each batch, after the batch's segment decision.
The hits of a batch may come in any cycles after the previous batch's marker,
config words (one a crossing) and xing_strobe at any phase, and cfg_data bits
above a word's width are ignored.

Registers
---------

Addresses are byte addresses of 32-bit registers. Configuration registers are
in the axi_clk domain and read back their shadow value. A commit copies the
whole shadow set into the active set in one axi_clk cycle, and the core-side
units take their copies of the active set in the axi_clk cycle that follows.
Counters are read-only. They are in the core_clk domain, reset by core reset
only, and wrap. Bits not listed read 0 and ignore writes.

.. list-table:: Configuration and control
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - default
     - meaning
   * - 0x000
     - ID
     - RO
     - 31:0
     - 0x53504231
     - block identifier
   * - 0x004
     - CONTROL
     - WO
     - 0
     - 0
     - COMMIT: writing 1 with byte strobe 0 makes the shadow set active; reads return 0
   * - 0x008
     - STATUS
     - RO
     - 3:0
     -
     - bit 0 core in reset, bit 1 timer aligned, bit 2 tiles configured, bit 3 shadow differs from active
   * - 0x00C
     - LAG
     - RW
     - 3:0
     - 6
     - reader lag in crossings, 2 to 15 (0 and 1 act as 2); taken at the end of core reset
   * - 0x010
     - VDRIFT
     - RW
     - 15:0
     - 44734
     - drift velocity, 1/16 mm per time unit, times 2^16
   * - 0x014
     - TMAX
     - RW
     - 9:0
     - 492
     - drift time across half a cell, time units
   * - 0x018
     - CHI2_CUT
     - RW
     - 15:0
     - 65535
     - largest chi-square of a valid 4-hit fit
   * - 0x01C
     - MATCH_WINDOW
     - RW
     - 15:0
     - 160
     - largest position difference of a match, 1/16 mm
   * - 0x020
     - MATCH_GAIN
     - RW
     - 7:0
     - 16
     - slope refinement gain, 1/1024 per unit of dpos
   * - 0x024
     - BC0_CROSSING
     - RW
     - 11:0
     - 0
     - the crossing number that bc0 marks, 0 to 3563; larger values are reserved
   * - 0x040 + 4k
     - WIRE_OFFSET[k]
     - RW
     - 15:0
     - 0
     - k = 0 to 7: sector-frame position of wire 0 of layer 0 of superlayer k, 1/16 mm, two's complement
   * - 0x080 + 4k
     - DT_MASK[k]
     - RW
     - 31:0
     - 0
     - k = 0 to 7: bit layer*8 + cell[6:4] masks those 16 cells
   * - 0x0A0 + 4j
     - RPC_MASK[j]
     - RW
     - 31:0
     - 0
     - j = 0 to 1: bit position[13:9] masks those clusters

.. list-table:: Counters (core domain)
   :header-rows: 1

   * - address
     - name
     - width
     - counts
   * - 0x100 + 16k + 0
     - DT_ACCEPTED[k]
     - 16
     - hits of stream k written into the SRAM
   * - 0x100 + 16k + 4
     - DT_MASKED[k]
     - 16
     - hits of masked channels
   * - 0x100 + 16k + 8
     - DT_DROP_FULL[k]
     - 16
     - hits that found their slot full
   * - 0x100 + 16k + 12
     - DT_DROP_LATE[k]
     - 16
     - late hits and hits with an invalid time
   * - 0x180 + 16j + 0 to 12
     - RPC_ACCEPTED[j], RPC_MASKED[j], RPC_DROP_FULL[j], RPC_DROP_LATE[j]
     - 16
     - the same for RPC stream j
   * - 0x200 + 32k + 0
     - HYPOTHESES[k]
     - 32
     - hypotheses evaluated by tile k
   * - 0x200 + 32k + 4
     - DROP_4HIT[k]
     - 32
     - 4-hit hypotheses dropped by tile k
   * - 0x200 + 32k + 8
     - DROP_3HIT[k]
     - 32
     - 3-hit hypotheses dropped by tile k
   * - 0x200 + 32k + 12
     - WINDOW_OVERFLOW[k]
     - 16
     - hits dropped by tile k's window
   * - 0x200 + 32k + 16
     - QUEUE_DROP[k]
     - 16
     - segments dropped at tile k's full queue
   * - 0x200 + 32k + 20
     - SEGMENTS[k]
     - 16
     - segments queued by tile k
   * - 0x200 + 32k + 24
     - SLOT_FULL[k]
     - 16
     - candidates turned away by tile k's full crossing table
   * - 0x300
     - BC0_ERRORS
     - 16
     - unexpected bc0 pulses
   * - 0x304
     - SP_SENT
     - 16
     - superprimitives sent
   * - 0x308
     - MATCHED
     - 16
     - superprimitives with a matched cluster
   * - 0x30C
     - HISTORY_MISS
     - 16
     - segments whose crossing had left the cluster history
   * - 0x310
     - CLUSTER_OVERFLOW
     - 16
     - segments for which more than four clusters qualified
   * - 0x314
     - LATENCY
     - 8
     - bits 3:0 largest, bits 7:4 last segment latency, cycles, each saturating at 15
   * - 0x318
     - CROSSING
     - 17
     - bits 11:0 crossing number, bits 16:12 cycle in crossing, at the read

AXI4-Lite behaviour
-------------------

The slave takes one write and one read at a time. A write's address and data
are accepted together, in the cycle in which both valids are high, and its
response follows. s_axi_rvalid rises at the first axi_clk edge after the edge
of the address transfer, and at the fourth for a counter, whose value is
collected from the counter units beside the tiles. The responses are OKAY,
SLVERR (2) for a counter while the core is in reset, and DECERR (3) for an
address that no register holds. DECERR comes with a configuration register's
latency. A write to a read-only register is ignored with OKAY. Byte strobes
apply to configuration registers.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a feeder's SRAM write and its reader's read in one cycle
     - the read is made; the write waits in the FIFO
   * - an AXI write and read of one register in one cycle
     - the read returns the value from before the write
   * - a read of STATUS accepted before a write's or commit's bvalid is high
     - bit 3 from before that write
   * - a commit while the config bus is in mid-pass
     - the pass restarts at word 0 with the new set; tiles discard the partial pass and keep their old set until the new pass is whole
   * - a commit in any cycle of a crossing
     - the tiles take the new set at a crossing strobe after a whole pass; the fits of one crossing all use one set
   * - segments of two or more tiles ready in one cycle at the output arbiter
     - round robin, starting after the lane last granted; the others wait in their lanes
   * - bc0 in the cycle in which the timer expects it
     - no error; the timer continues
   * - bc0 in any other cycle, or the first bc0 after core reset
     - the timer loads cycle 0 of crossing BC0_CROSSING; an unexpected one is counted and flushes the datapath
   * - an AXI access to a counter during core reset
     - completes with SLVERR; a read returns 0
   * - an AXI write to configuration during core reset
     - completes with OKAY and takes effect; the config bus sends it after the core reset ends

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - alone, while asserted
     - alone, after release
   * - core_rst_n
     - 16 core_clk cycles
     - dt_ready, rpc_ready and sp_valid are low within 3 cycles of the pin falling; tiles, rings, FIFOs, queues, history, timer and counters are cleared; configuration is kept and the AXI slave keeps working
     - the lag is taken; the feeders stay not ready until bc0 has aligned the timer and one whole configuration pass has been sent
   * - axi_rst_n
     - 8 axi_clk cycles
     - all AXI ready and valid outputs are low within 5 axi_clk cycles of the pin falling; an access in progress is lost without a response; the configuration returns to its defaults
     - the config bus restarts its pass with the defaults, and each tile keeps its old set until that pass is whole; the datapath runs on throughout

Both resets together return the block to its power-up state. The first AXI
access may be made in the first axi_clk cycle after axi_rst_n rises; the
slave's ready outputs rise once the synchronized reset has ended.
