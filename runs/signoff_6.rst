signoff-6: release 1.0.1 from a clean checkout
==============================================

Release 1.0.1 differs from release 1.0 in the top alone. The top's repair
keeps 15 ps more hold on core_clk's input paths and 15 ps more setup on its
output paths, for the difference between the top's port reference and the
whole block's (flat-timing-3). The top was rebuilt from synthesis with it
(top-route-8); the tile (tile-route-3) is unchanged, its routed DEF and
netlist byte for byte those of release 1.0. Flat timing now reads the
parasitics before the constraints, as sign-off does, and reports the port
paths on their own. ``make signoff`` measures each of its parts
(``scripts/measure.py``): wall time, resident memory summed over the part's
processes at its peak, and the machine's lowest free memory while it ran.

The top's figures were recorded first on the working build, whose routed
files are the same as this run's: ``signoff run signoff/spb.toml --only
design,bench,size,structure,placement,macros,grid,routing,power,corners,parasitics,slack,electrical,sdc,constrained,exceptions,goals
--record`` (23 minutes). That run counted each tile's power as nothing, since
the tile's report in ``build/signoff/fit_tile`` came from a run with
``--only power``, whose inputs do not name the tile's GDS, so the top's power
check did not take it. A tile run with ``--only power,lvs`` (10 minutes) and
then ``--only power --record`` of the top (10 minutes) recorded 198.4 mW, each
tile at 16.94 mW. The tile's figures did not move and were not recorded
again.

A first ``make signoff SIGNOFF_CORES=10 SIGNOFF_ARGS=--release`` in a clean
clone of 0a98a69 lost the top's sign-off after 1,002 s: the machine stopped it
for memory (exit status -9, lowest free memory 0.0 GB, the sign-off at 23.5
GB), while flat timing ran its four sessions at once, each func session at
9.6 GB with the new clock arrival means. Flat timing now runs two sessions at
a time and prints the means only on request (commit d9eea34). This record is
of the second run, in a clean clone of d9eea34 with build/ empty, started at
19:45.

Tile
----

The tile's release run took 1,111 s, at a peak of 20.5 GB.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 274 s
   PASS  lvs          7 of 7 items passed, 338 s
   PASS  equiv        5 of 5 items passed, 464 s
   PASS  slack        30 of 30 items passed, 677 s
   PASS  gatesim      22 of 22 items passed, 807 s
   PASS  drc          3 of 3 items passed, 847 s
           note: the deck ran on 36 of the die's 156 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 899 s
   PASS  mutants      2 of 2 items passed, 943 s
   PASS  rtl          6 of 6 items passed, 986 s
           note: not a full proof: 823 of 40172 compare points rest on 20000 random cycles
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures are those of signoff-5: setup +23.6 ps at SS, hold +7.0 ps at FF,
IR drop 0.32% (VDD) and 0.30% (VSS), coverage 98.4% and 95.3%, mutants 93.3%
and 95% with survivors 19, 23 and 99, 54,754 cells at synthesis and 63,071
placed, die 124.416 x 119.648 um.

Top
---

The top's release run took 5,028 s, at a peak of 31.5 GB; the design-rule
check ended last, at 5,014 s.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 346 s
   PASS  slack        36 of 36 items passed, 462 s
   PASS  gatesim      24 of 24 items passed, 1237 s
   PASS  rtl          7 of 7 items passed, 1427 s
           note: not a full proof: 97 of 47409 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1572 s
   PASS  lvs          7 of 7 items passed, 1638 s
   PASS  mutants      2 of 2 items passed, 2732 s
   PASS  drc          3 of 3 items passed, 5014 s
           note: the deck ran on 292 of the die's 1458 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS spb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Figures of the top, release 1.0 and release 1.0.1
   :header-rows: 1

   * - figure
     - signoff-5 (top-route-7)
     - signoff-6 (top-route-8)
   * - setup slack, func, SS / TT / FF
     - +16.0 / +158.0 / +221.4 ps
     - +38.8 / +158.8 / +212.9 ps
   * - hold slack, func, SS / TT / FF
     - +26.9 / +16.5 / +7.3 ps
     - +27.3 / +16.6 / +0.6 ps
   * - cells, synthesis and placed
     - 45,053 and 60,940
     - 45,053 and 60,950
   * - clock port skew (core_clk, SS), clock slew (TT)
     - 12.3 ps, 43.2 ps
     - 10.4 ps, 41.0 ps
   * - static IR drop, VDD and VSS, 810 feed points
     - 0.62% and 0.64%
     - 0.62% and 0.64%
   * - power, whole block at the sign-off corner
     - 198.6 mW
     - 198.4 mW
   * - coverage, lines and branches
     - 99.4% and 97.6%
     - 99.4% and 97.6%
   * - mutants, all and control
     - 93.3% and 95%
     - 93.3% and 95%; survivors 2, 9 and 94

The worst hold at FF, +0.6 ps, lies on an axi_clk to core_clk crossing,
``u_axi_regs.read_addr[11]`` to ``u_counters.address[11]``. Flat timing, on
the flow's SPEF, gives that end +11.8 ps in the shift mode, its worst
core_clk hold there, and the ECO stage repairs hold to 5 ps on the same
extraction; sign-off extracts the wires itself. The difference was not split
further. The end passes, with the least margin of any.

Project checks
--------------

``make signoff`` ran the own checks one after the other, beside the top's
sign-off, to the end (``build/scripts/own_checks.log``):

.. list-table::
   :header-rows: 1

   * - target
     - result line
   * - check-floorplan, check-floorplan-top
     - PASS fit_tile floorplan and scan check: 0 faults (twice); PASS spb
       floorplan and scan check: 0 faults (twice); top free area 14,794.2 um2,
       starting utilization 51.21%, channels 11.952 and 12.000 um
   * - check-floorplan-fails, check-flow-fails
     - 10 passed, 0 failed; 4 passed, 0 failed
   * - tile-equiv, check-equiv-fails
     - the tile's synthesised, stitched and placed netlists EQUIVALENT to the
       RTL; the damaged netlist NOT-EQUIVALENT
   * - check-vt
     - PASS fit_tile SLVT share 11.6% of 63071 cells; PASS spb SLVT share 4.8%
       of 50280 cells (placed top)
   * - check-loop
     - PASS fit_tile best-segment loop at SS, FF: worst setup +47.1 ps, worst
       hold +8.6 ps
   * - check-scan-shift
     - PASS fit_tile: 2 chains, 13349 flop stages; PASS spb: 9 chains, 122261
       flop stages, every bit through (routed netlists)
   * - check-reset-x
     - PASS fit_tile: 733 cycles, 0 with an unknown output; PASS spb: 870
       cycles, 0 outputs unknown, 4 of 4 AXI responses
   * - check-flat
     - PASS spb_top flat timing (func, shift at SS, FF, with SPEF): worst
       setup +16.4 ps, worst hold +8.0 ps; port paths at least +51.8 ps of
       setup and +14.4 ps of hold; the loop in all eight tiles +47.1 ps setup
       at SS and +8.6 ps hold at FF
   * - check-power
     - PASS idle against full-load power: 11.8% of the block's standard-cell
       power from an unknown start, 11.9% from a known start (limit 15.0% for
       both; corner TT, SRAMs apart); 160.703 and 18.976 mW, clock tree 43.227
       and 9.978 mW
   * - check-power-sources, check-power-sources-fails
     - PASS power feed points: 810 points equal the floorplan's; 6 passed,
       0 failed
   * - check-hold-split
     - PASS hold buffers 1961 of 60950 cells (3.2%, limit 5%): scan 591, input
       ports 553, SRAM pins 430, other core_clk 170, crossings 114, tile
       outputs 101, scan enable 2
   * - check-copy-guard-fails
     - without the guard in rtl/dt_feeder.sv the resets test fails on the
       assertion, as it must
   * - check-mutant-proof-spb
     - mutant 94 (active-changed-high): equivalent; the register stuck at 0
       and mutant 22: different
   * - check-mutant-proofs-fails
     - PASS self-test: the proof finds tile mutant 11 differ (whole tile, from
       zeros, within 3 cycles); unit mutant 1 differs at the candidate former's
       ports and unit mutant 11 at the tile's ports, both after a 16-cycle
       reset (each line prints its own verdict)

No own check printed a FAIL line. ``make signoff`` ended with status 0 after
2 hours 42 minutes 43 seconds.

.. list-table:: Parts of the run (``build/scripts/parts.txt``)
   :header-rows: 1

   * - part
     - seconds
     - peak, GB
     - lowest free, GB
   * - tile-layout (synthesis to GDS and views)
     - 161
     - 1.4
     - 45.2
   * - top-layout (synthesis to GDS)
     - 317
     - 2.3
     - 44.4
   * - signoff-fit_tile
     - 1,111
     - 20.5
     - 26.0
   * - signoff-spb, beside the own checks
     - 5,028
     - 31.5
     - 5.9
   * - check-floorplan, check-floorplan-top, check-floorplan-fails, check-flow-fails
     - 12, 28, 50, 4
     - 0.2 to 0.5
     - 36.6
   * - tile-equiv, check-equiv-fails, check-vt
     - 42, 6, 4
     - 1.8 at most
     - 35.0
   * - check-loop, check-scan-shift, check-reset-x
     - 115, 72, 2
     - 2.9 at most
     - 22.0
   * - check-flat
     - 2,609
     - 18.5
     - 5.9
   * - check-power
     - 4,484
     - 18.3
     - 23.9
   * - check-power-sources, check-power-sources-fails, check-hold-split
     - 2, 2, 12
     - 1.4 at most
     - 45.1
   * - check-copy-guard-fails, check-mutant-proof-spb, check-mutant-proofs-fails
     - 4, 36, 683
     - 3.1 at most
     - 43.3

The peak is the resident memory of the part's processes summed at its
highest; the lowest free figure is the machine's, so it counts the parts that
ran beside. The own checks started when the top's sign-off did and ended 26
minutes after it, with the power check.

Surviving mutants
-----------------

A last attempt at the five survivors proved each at the smallest unit that
its change must leave by, from one arbitrary state shared by both sides and a
reset of 16 cycles, the minimum of core_rst_n, with scan_en held low
(``scripts/mutant_proof_unit.py``, ABC's dprove and then pdr on the miter).
``make check-mutant-proofs`` runs the three tile jobs and fails:

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
   * - tile 19 (candidate_former.sv:900)
     - differs at the candidate former's ports: pdr found a trace at frame 44
       in 73 s (0.5 GB), comparing slot_hypothesis only while its slot is
       valid. The trace was not decoded. It agrees with the findings record,
       where the miscounted hypothesis is never valid in a lane, so closing
       it needs the former with the lanes, which was not tried
   * - tile 23 (crossing_table.sv:263)
     - differs at the crossing table's ports at frame 41 (27 s) with the
       specification's drain pattern; the trace's batch crossings jump (1728,
       3354, 1426, 4093), and the tile receives one batch a crossing. No
       constraint for that was found in the specification, so it stays open
   * - tile 99 (fit_tile.sv:446)
     - no answer at the whole tile (the merge is not a module of its own) in
       1,530 s at 1.9 GB. A change of cfg_data in the last cycles of reset,
       which the interface specification does not define, may tell the two
       apart; no bench case was written for undefined behaviour
   * - top 2 (fit_tile.sv:237 in tile 5)
     - not tried; the tile's ``+test=banks`` catches the same change in the
       tile, and the findings record gives why the top's configuration order
       hides it
   * - top 9 (dt_reader.sv:34 in reader 2)
     - not tried; no top counter or status counts end markers, so the extra
       empty marker into an empty tile leaves no trace at the top's ports

The proofs' own self-test now prints its verdict line (``PASS self-test: the
proof finds ... differ``), so a FAIL line in the log is always a failed
check. A first version of the unit script closed the proof of mutant 99
falsely in 3 s, because its register load landed on gate-enable nets; the
fix is in the script, and the self-tests on caught mutants 1 and 11 see a
difference.

What was not checked or stays open
----------------------------------

- ``make check-mutant-proofs`` fails, as above, and stands in
  ``signoff/pending``; it is not part of ``make signoff``.
- The top's worst hold, +0.6 ps at FF on an axi_clk to core_clk crossing, is
  the least margin at either level.
- The clock arrival means in flat timing were taken on the working build
  (``make check-flat FLAT_LEVELS=--levels``), whose routed files are the same
  as this run's, and not in this run.
- The tile's register check and the top's equivalence rest on random
  simulation for 823 of 40,172 and 97 of 47,409 compare points, and the
  design-rule deck ran on a sample of windows (tile 36 of 156, top 292 of
  1,458).
- The top's power figure counts each tile at its own run's figure and the
  SRAMs from their typical view: an estimate.
- ``make handoff`` ran in the working build on the same routed files (55 s,
  views check PASS at both levels), and ``make handover-table`` in this
  run's checkout.
- ``.ci/run`` was not run on this commit before the landing.
