release-1.0 findings: an untrue exception, mutant survivors, the free area, the power check's tolerance
=======================================================================================================

Four findings on what release-1.0 had landed were closed before the release
was run again (signoff-5). The limits now hold the outline of the grown tile
(tile at most 14,900 um2, top at most 143,620 um2), so the pending list is
empty. Both levels were rebuilt, since the first finding changes the tile's
netlist, and the rebuilt top brought a hold-buffer change at its ECO stage
(top-route-7, at the end).

Register names of s5_signed_delta
---------------------------------

The tile's configuration listed ``*u_lane.s5_signed_delta*`` under
``[[retimed]]``, though synthesis keeps those registers. The register check
of tile-signoff-3, run without the entry, read the RTL's unpacked array
``logic signed [11:0] s5_signed_delta [4]`` by flat index and the netlist by
entry and bit:

.. code-block:: text

   FAIL  rtl  registers: 120 of 13349 registers' next states differ from the RTL:
                g_lane[0].u_lane.s6_x[10], ... and 115 more
         note: 24 registers of the RTL have no partner: g_lane[2].u_lane.s5_signed_delta[46], ...
         note: 24 registers of the final netlist have no partner: g_lane[0].u_lane.s5_signed_delta[0][10], ...

The netlist names every packed array flat (``s5_wire[13]``), so the array is
now declared packed, ``logic [3:0][11:0] s5_signed_delta``, read with
``$signed()`` where the stage adds it, a change of names only. With no
``[[retimed]]`` entry, on the rebuilt tile (tile-route-3,
``signoff run signoff/fit_tile.toml --only rtl``, 779 s):

.. code-block:: text

   PASS  rtl  6 of 6 items passed
         registers: 12526 of 13349 registers' next states proved equal to the RTL
         random: 0 differences from the RTL in 64 random runs of 20000 cycles
         note: not a full proof: 823 of 40172 compare points rest on 20000 random cycles

Synthesis now gives 54,754 cells (85 fewer, 13,349 registers as before) and
the tile's outline is 124.416 x 119.648 um (14,886.1 um2, was 124.524 x
119.648 um).

Mutant survivors
----------------

Each survivor of release-1.0 got a bench case, a proof, or stays listed with
its reason. Proofs start both designs from reset (or zeros) and compare them
at the ports; one that does not finish fails.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - tile 9
     - candidate_former.sv:844, no end check before the third lane
     - caught by the new tile run ``+test=lanes``: a late-marker batch of 32
       hypotheses and an early-marker batch of 40 put the second batch's start
       in lane 2. With one row a cycle across boundaries, the specification's
       rule for the former, the second report follows the first by 13 cycles
       plus the difference in release counts; the mutant gives 14
   * - tile 101
     - fit_tile.sv:237, ``set_bank`` stuck at 0 in ``spare_free``
     - caught by the new tile run ``+test=banks``: the fourth of four takes is
       swept over the row that ends a bank-0 crossing while the next starts
       bank 1. The mutant lets the take write bank 0 before that crossing's
       merge, which then reads the new set's velocity and offset (4 of 16
       episodes fail)
   * - tile 19
     - candidate_former.sv:900, lane 1's count term stuck at 1
     - open. The miscounted hypothesis is always k = 0 of a new crossing's
       first combination, whose layers all share one side, so it is invalid
       and never enters a slot. ``make check-mutant-proofs`` stopped at its
       7 GB limit after 4 cycles of the bounded search
   * - tile 23
     - crossing_table.sv:263, ``job_count[2]`` stuck at 0 in ``busy``
     - open. Four jobs never wait (a batch every five cycles or more, a job
       of nine cycles at most), but plain induction on paired registers does
       not find that bound; the proof gave no answer after 1 cycle at 3.5 GB,
       and the equivalence checker none in 600 s
   * - tile 99
     - fit_tile.sv:446, ``m1_new_set`` stuck at 1
     - open. The merge reloads its constants from a bank that is held from
       its marker until its merge, so it reads the same values once a reset
       of four cycles with steady configuration inputs has made the copies
       agree. The equivalence checker, with free inputs in a 3-cycle reset,
       found a difference at ``seg_data[18]`` that the bench's reset cannot
       reach; the induction script gave no answer
   * - top 11
     - matcher_lane.sv:124, lane 3's ``difference[10]`` stuck at 0
     - caught by ``+test=stall``, which now ends with the link held for 1,045
       crossings while tile 3's segments wait, so their history ages (1,033 to
       1,038) need bit 10 and go out as misses
   * - top 94
     - axi_regs.sv:202, ``active_changed`` stuck at 1
     - proved equivalent by ``make check-mutant-proof-spb``: the AXI registers
       and a copy of the whole active set behind each of the two copy-gate
       forms that the five readers of ``active_changed`` use, with the clocks
       at the pins' 2:1 ratio and both resets held for 15 half cycles. Every
       extra reload writes the value that the copy already holds
   * - top 2
     - fit_tile.sv:237 in tile 5, the bank comparison inverted
     - open. At the top every tile takes its configuration at crossing
       position 3 and its rows start at position 6, so no boundary row carries
       lanes of the next batch, and the one reachable case (a take in an
       ordinary marker's cycle, 22-row batches) delays the bank write by a
       cycle that the next row decision, three cycles later, does not see. The
       tile's own ``+test=banks`` catches the same change in the tile
   * - top 9
     - dt_reader.sv:34, ``batch_open`` reset to 1 in reader 2
     - open. The reader sends one empty end marker after each reset or
       realignment, into an empty tile, which adds zero to every counter; the
       reset and orbit runs gave the same superprimitive stream with and
       without it. No proof was tried, since the path runs through the tile

The equivalence checker was tried first for each proof. For top 94 it let the
two clocks tick independently and reported a difference that the pins cannot
produce, so Yosys's miter and ABC's ``dprove`` stand in
(``scripts/mutant_proof_spb.py``, which also sees the register stuck at 0 and
the caught mutant 22 differ). ``scripts/mutant_proof.py`` checks the whole tile
against one mutant by a bounded search and induction; on the caught mutant 11
it finds a difference within 3 cycles (``make check-mutant-proofs-fails``, in
the own checks of signoff-5), and on 19, 23 and 99 (the jobs of
``make check-mutant-proofs``, run from a scratch folder before the rebuild)
it runs out of time or memory, about 2 million SAT
variables a cycle for the two tiles, so ``make check-mutant-proofs`` fails and
is kept out of the own checks.

The 1,045-crossing stall costs the top's bench 4 to 6.5 s: its twelve runs
took 33.7 s together on a lightly loaded machine and 43.6 s at a load of 13,
against the bench check's aim of 40 s. The tile's eleven runs take 3.9 s.
Mutants checks (design, bench, coverage and mutants alone, before the
rebuild): tile 28 of 30 and 19 of 20 caught, top 28 of 30 and 19 of 20.

One account of the free area
----------------------------

For the DEF of top-route-6 the floorplan printed 51.6% of its free area and
the floorplan check 51.07%. The floorplan counted each channel's mouth, the
2 um between the SRAM stack's halo and the band, as plain channel, though it
holds rows; the check counted it as free, as the specification's definition
(the core less the tiles, the SRAMs with their halos and the channels that
carry no rows) does. Both floorplan scripts now count the mouth as free, the
top's rounds its height up to a pair of rows so that the fill stays at or
under 52%, and it prints the free area measured from the placed tiles and
channels.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-6
     - top-route-7
   * - die
     - 534.060 x 268.920 um
     - 533.628 x 268.920 um (143,503 um2)
   * - floorplan's free area, utilization
     - 14,667.4 um2, 51.6%
     - 14,807.1 um2, 51.2%
   * - floorplan check's free area, utilization
     - 14,807.8 um2, 51.07%
     - 14,794.2 um2, 51.21%

The remaining 13 um2 are the channels' edges, which the check takes from the
placed tiles (11.952 and 12.000 um) and the floorplan from the columns' plan
(11.988 um).

The power check's tolerance
---------------------------

The power check accepted any mismatch of the reset outputs from an unknown
start, in any cycle, X or 1. The cause, four-state pessimism at the feeders'
root clock gates (an X enable on an X clock edge), explains only ready bits at
X until each root gate's enable is known. The netlist bench now records the
cycle in which each of the ten root gates' enables is first known in core
reset, and the outputs in each failing cycle. Only ready bits at 0 or X up to
their own gate's cycle, with ``sp_valid`` at 0 and every enable known before
reset ends, are tolerated; any other mismatch, or any from a known start,
fails. The test sees a ready bit at X after its gate's cycle, a ready bit at
1, ``sp_valid`` at X, a gate that never gets a known enable and a known-start
mismatch refused, and injected copies of a real log (a later cycle, another
output) refused too.

Each window now also runs from a state drawn by the simulator (seed 1). On the
layouts of top-route-6 and tile-signoff-3 the enables were known in cycle 4,
the tolerated mismatches were the ten ready bits at X in cycles 3 and 4, and:

.. code-block:: text

   idle share of the whole block from an unknown start less from a known start: -0.06 points (11.98% against 12.04%)
   PASS idle against full-load power: 12.0% of the block's standard-cell power from an unknown start,
        12.0% from a known start (limit 15.0% for both; corner TT, SRAMs apart)

The known start was measured for one drawn state; an all-zero start was not.
The full-length case of the power test (a limit of 0.1%) was not run, only its
quick cases.

top-route-7: hold padding of the ECO stage
------------------------------------------

The top rebuilt around the renamed tile (533.628 x 268.920 um) first carried
3,750 hold buffers among 62,552 cells (6.0%, aim 5%): after routing, 19 ends
were under the ECO's 5 ps margin, and its repair gave them 1,232 buffers. The
ECO stage now runs the same recovery as the tree and global-route stages, at
the flow's 10 ps margin, and routes again every net whose pins changed. A
first version at the ECO's own 5 ps margin left 1,093 buffers, but sign-off
found three SRAM write-data ends 3.9 ps short at FF where the flow read
+4.5 ps: the two timers differ by some 8 ps at the SRAM clock pins' long
wires. Buffers whose worst path ends at an SRAM now keep 10 ps more.

.. list-table:: Hold buffers (make check-hold-split, routed top with SPEF)
   :header-rows: 1

   * - class
     - top-route-6
     - without ECO recovery
     - top-route-7
   * - scan
     - 632
     - 1,050
     - 651
   * - SRAM pins
     - 490
     - 372
     - 329
   * - input ports
     - 619
     - 765
     - 319
   * - tile outputs to top registers
     - 605
     - 766
     - 223
   * - other core_clk
     - 268
     - 599
     - 117
   * - crossings
     - 107
     - 178
     - 104
   * - all, of the top's cells
     - 2,751 of 62,281 (4.4%)
     - 3,750 of 62,552 (6.0%)
     - 1,747 of 60,940 (2.9%)

Sign-off's slack, clock and electrical checks on top-route-7
(``--only slack,electrical,clocks``) passed 36, 16 and 13 items, with setup
+16.0 ps and hold +7.3 ps. The flow's final report gave setup +11.6 ps at SS
and hold +10.1 ps at FF.
