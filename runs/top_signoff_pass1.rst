top-signoff-pass1: timing and layout of the routed top
======================================================

The sign-off command's timing and layout groups ran on the routed top
(top-route-2), with the tile's routed views. It is not a whole run, so the
function, logic and deck checks were not run.

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 106 s
   PASS  grid         7 of 7 items passed, 232 s
   PASS  macros       11 of 11 items passed, 1006 s
   PASS  electrical   13 of 13 items passed, 1309 s
   PASS  parasitics   3 of 3 items passed, 1314 s
   FAIL  slack        34 of 36 items passed, 1317 s
   PASS  corners      11 of 11 items passed, 1319 s
   PASS  power        4 of 4 items passed, 1361 s
   PASS  routing      6 of 6 items passed, 1468 s
   PASS  ir           2 of 2 items passed, 1753 s
   PASS  exceptions   3 of 3 items passed, 2149 s
   PASS  clocks       16 of 16 items passed, 2150 s
   PASS  constrained  19 of 19 items passed, 2150 s
   PASS  sdc          21 of 21 items passed, 2152 s
   fail hold/func/FF: -0.000234 ns, dt_data[48] to u_dt_feeder1.u_skid.skid_data[16]
   fail hold/shift/FF: the same path

Figures: setup +36.4 ps, hold -0.23 ps at one of 29,945 endpoints, 63.2 mW on
the workload (58.2 mW of it the tiles and SRAMs), static IR drop 0.65%
(4.6 mV) against the top's 2.0%, clock latency 492 ps, skew 44 ps, port skew
21 ps, clock slew 38.6 ps.

The one hold miss is the same input path that flat timing found at the slow
corner (flat-timing-1). A hold buffer on dt_data bit 48 at feeder 1, by ECO on
the routed top, is the next step.
