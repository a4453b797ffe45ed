top-signoff-1: the top's first whole sign-off runs
==================================================

Two whole runs of the sign-off command on the layout of top-route-4, after the
tile's SIGNOFF PASS (tile-signoff-2).

The first stopped early on two configuration faults: four AXI address bits
(s_axi_araddr and s_axi_awaddr bits 1:0) unread and not listed, which the
interface specification ignores, and a reset crossing entry for shift mode that
matched nothing, since the crossing check does not search shift mode. The
first were listed under ``[[allow]]`` with that reason, the entry was removed,
and the run started again. The second was stopped after 47 minutes, with
drc and the last project checks still running:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  placement    4 of 4 items passed, 117 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  bench        15 of 15 items passed, 154 s
   PASS  crossings    3 of 3 items passed, 226 s
   PASS  grid         7 of 7 items passed, 249 s
   PASS  coverage     3 of 3 items passed, 277 s
   PASS  macros       11 of 11 items passed, 283 s
   PASS  parasitics   3 of 3 items passed, 600 s
   PASS  electrical   13 of 13 items passed, 600 s
   PASS  slack        36 of 36 items passed, 622 s
   PASS  corners      11 of 11 items passed, 630 s
   PASS  gatesim      22 of 22 items passed, 1095 s
   FAIL  equiv        5 of 6 items passed, 1435 s
           fail macros: 16 of 886 macro inputs differ from the synthesised netlist: u_tile7/scan_in[0], ...
   PASS  routing      6 of 6 items passed, 1570 s
   PASS  power        4 of 4 items passed, 1613 s
   PASS  mutants      2 of 2 items passed, 1798 s
   PASS  exceptions   3 of 3 items passed, 1814 s
   PASS  constrained  19 of 19 items passed, 1816 s
   PASS  clocks       16 of 16 items passed, 1816 s
   PASS  sdc          21 of 21 items passed, 1818 s
   PASS  lvs          7 of 7 items passed, 2132 s
   PASS  ir           2 of 2 items passed, 2146 s
   FAIL  rtl          4 of 6 items passed, 2801 s
           error registers: 111 of 14424 registers' next states are undecided, with differences elsewhere: u_counters.read_data[0], ...
           fail macros: 16 of 886 macro inputs differ from the RTL: u_tile7/scan_in[0], ...

Diagnosis: scan stitching wires each tile's two scan inputs into its chain,
where the RTL and the synthesized netlist tie them low. The tiles read them
only while scan_en is high, which the comparison already holds low, but a
tile is a black box to the top's comparison, so its inputs are compared as
outputs. The ``[[inserted]]`` entry now holds the tiles' scan inputs low as
well, with that reason. A run of equiv alone with that entry passed (6 of 6,
build folder spb.equiv2). The undecided registers of rtl are the counters'
read data, whose comparison the differing macro inputs reached; whether they
settle by the random runs once the inputs agree is read in the next run.

The next whole run is top-signoff-2.
