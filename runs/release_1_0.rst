release-1.0: the release runs
=============================

``signoff run signoff/NAME.toml --release -j 12`` on both levels, in the
build of signoff-4 (the clean checkout of commit 3643a91, brought forward to
commit 233aec9 without any stage being built again, so that the tile's window
and restart runs and the top's held AXI read are in the benches). The layouts
are those of signoff-4, which top-route-6 and tile-signoff-3 made. Under the
release bars an open item fails, and the locked die areas of both levels are
open, so **release 1.0 is not signed off**. It is delivered from these routed
databases, with the hand-off views of ``make handoff`` (``build/handoff``).

Tile
----

.. code-block:: text

   PASS  bench        12 of 12 items passed, 524 s
   PASS  coverage     3 of 3 items passed, 525 s
   PASS  drc          3 of 3 items passed, 952 s
   PASS  mutants      2 of 2 items passed, 1054 s
   PASS  ir           2 of 2 items passed, 1332 s
   PASS  rtl          6 of 6 items passed, 1564 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 14899 (at most 12361) [open: ...]
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF FAIL fit_tile (not signed off): 27 passed; failed: goals

Every check passed but the locked die area. The tile's own bench, its main
bench, catches 90% of all mutants (27 of 30, one other proved equivalent) and
90% of the control mutants (18 of 20), against the release bars of 85% and
70%. The record check found every figure equal to signoff-4's.

Top
---

.. code-block:: text

   PASS  bench        16 of 16 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 311 s
   PASS  slack        36 of 36 items passed, 544 s
   PASS  gatesim      24 of 24 items passed, 1246 s
   PASS  rtl          7 of 7 items passed, 1530 s
   PASS  lvs          7 of 7 items passed, 1726 s
   PASS  ir           2 of 2 items passed, 1743 s
   PASS  mutants      2 of 2 items passed, 1791 s
   PASS  drc          3 of 3 items passed, 4438 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail fit_tile: build/signoff/fit_tile.release/report.json says FAIL
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 1.4362e+05 (at most 1.213e+05) [open: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL spb (not signed off): 28 passed; failed: levels, goals

The top fails its own locked die area, and the levels check, because the
tile's release run failed on its die area. Every other check passed, with the
figures of signoff-4 (the record check compared 21 of them). The top's bench
catches 90% of all mutants (27 of 30) and 95% of the control mutants (19 of
20). The run took 74 minutes, the design-rule check last, which judged a sample
of 292 of the die's 1,458 windows, as in signoff-4.

Survivors: tile 9, 19, 23, 99, 101 and top 2, 9, 11, 94. Their analysis is in
signoff-4's record.

What failed or went unchecked
-----------------------------

- The locked die areas of both levels (14,899.0 um2 against 12,361, and
  143,619 um2 against 121,300), which fail every release run.
- The release runs judge the layouts of signoff-4 with later benches. No
  stage was built again, since the later commits change benches, scripts and
  documents only.
