tile-signoff-1: the first whole sign-off run of the fit tile
============================================================

A whole run of the sign-off command on the routed tile (tile-route-1, GDS
streamed again after the final database) ended in SIGNOFF FAIL with 26 checks
passing. Its lines, in the order printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  lvs          7 of 7 items passed, 234 s
   PASS  equiv        5 of 5 items passed, 247 s
   PASS  grid         7 of 7 items passed, 282 s
   PASS  crossings    2 of 2 items passed, 519 s
   PASS  electrical   13 of 13 items passed, 740 s
   PASS  parasitics   3 of 3 items passed, 743 s
   PASS  slack        30 of 30 items passed, 747 s
   PASS  corners      11 of 11 items passed, 747 s
   PASS  coverage     3 of 3 items passed, 1122 s
   PASS  rtl          6 of 6 items passed, 1235 s
   PASS  routing      6 of 6 items passed, 1238 s
   PASS  exceptions   3 of 3 items passed, 1793 s
   PASS  constrained  19 of 19 items passed, 1794 s
   PASS  clocks       10 of 10 items passed, 1794 s
   PASS  sdc          20 of 20 items passed, 1794 s
   PASS  bench        14 of 14 items passed, 1928 s
   PASS  drc          3 of 3 items passed, 2032 s
   PASS  power        3 of 3 items passed, 2271 s
   PASS  ir           2 of 2 items passed, 2478 s
   PASS  gatesim      22 of 22 items passed, 2542 s
   FAIL  mutants      1 of 2 items passed, 2864 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL fit_tile (not signed off): 26 passed; failed: mutants, record

Figures: setup slack +24.4 ps, hold +7.2 ps, 50,478 placed cells, 8,116 um2 of
cells at 69.2% of the core, clock latency 252 ps and skew 18 ps, 241 mm of
wire, no router violation, 6.53 mW on the workload, IR drop 0.17% against the
tile's 1.0%. DRC counted 18,065 markers in rules that stock blocks break too,
and none in any other.

The mutation check caught 11 of 20 control mutants, against 14 needed. Most
survivors sit in the configuration take and bank logic, whose timing the
bench may accept anywhere in the window the specification allows, so a
change of that timing by a cycle is invisible at the ports; the bench gains
directed checks for them. The record check failed because runs/signoff.csv
does not exist yet.

An earlier whole run on the same layout had failed drc and lvs only because
its GDS predated the final database, and structure on five unread hit bits,
since listed with their reason.
