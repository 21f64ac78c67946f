rast_top sign-off, run 2
========================

The whole sign-off of the top ran on commit 3be544a, from a clean worktree
of that commit with the build of top route run 11 and tile route run 6,
after the tile's whole run 2 had passed::

  signoff run signoff/rast_top.toml -j 12 --record

It took 1 h 22 min. The verdict is **SIGNOFF PASS**: 29 checks passed, and
5 had nothing to judge (frozen, antenna, rebuilt, faults, record). The
log, in the order the checks ended::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 101 s
  PASS  placement    4 of 4 items passed, 124 s
  PASS  structure    7 of 7 items passed, 126 s
  PASS  design       14 of 14 items passed, 128 s
  PASS  grid         7 of 7 items passed, 271 s
  PASS  crossings    8 of 8 items passed, 285 s
  PASS  equiv        6 of 6 items passed, 501 s
  PASS  bench        16 of 16 items passed, 1102 s
  PASS  macros       11 of 11 items passed, 1181 s
  PASS  electrical   13 of 13 items passed, 1201 s
  PASS  parasitics   3 of 3 items passed, 1203 s
  PASS  slack        36 of 36 items passed, 1219 s
  PASS  coverage     3 of 3 items passed, 1221 s
  PASS  corners      11 of 11 items passed, 1238 s
  PASS  lvs          7 of 7 items passed, 1479 s
  PASS  exceptions   3 of 3 items passed, 2490 s
  PASS  constrained  19 of 19 items passed, 2491 s
  PASS  clocks       16 of 16 items passed, 2491 s
  PASS  sdc          21 of 21 items passed, 2492 s
  PASS  gatesim      24 of 24 items passed, 2515 s
  PASS  rtl          7 of 7 items passed, 2729 s
  PASS  routing      5 of 5 items passed, 2743 s
  PASS  power        4 of 4 items passed, 3005 s
  PASS  ir           2 of 2 items passed, 3591 s
  PASS  mutants      2 of 2 items passed, 3758 s
  PASS  drc          3 of 3 items passed, 4852 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rast_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack, from the report's slack items (TNS is 0 wherever the worst
slack is positive). The top times each tile by the tile's Liberty views;
flat timing run 2 times the tiles' netlists inside the top.

==================  ==========  ==========  ==========
Worst slack (ps)    SS          TT          FF
==================  ==========  ==========  ==========
Setup, func         +19.3       +111.5      +148.6
Hold, func          +19.0       +10.5       +6.1
Setup, shift        +4,503.3    +4,613.4    +4,671.3
Hold, shift         +19.0       +10.5       +6.1
Output setup, func  +25.0       +116.4      +164.6
Output hold, func   +106.5      +68.4       +46.3
==================  ==========  ==========  ==========

The worst setup path at SS runs in the feeder's decoder (``dx0[3]`` to
``part_dx2[31]``); the worst output setup is ``u_tile_e0/scan_out[7]`` to
``scan_out[39]``, the path that the flow's own two-corner report reads at
-16.3 ps (pending row ``rast_top_flow_setup``). The worst hold at FF is
``apb_pwdata[17]`` into ``access_data[17]``.

Other figures: power 418.49 mW on the workload's load window at TT, of
which 372.52 mW are macros (each tile at its own run's 42.31 mW, and the
SRAMs); IR drop with the bump feed points 1.34% on VDD (9.38 mV, at a clock
leaf buffer of the strip) and 1.78% on VSS (12.5 mV, over tile e3) against
2.5%; clock latency of the top's own registers 406.6 ps and skew 43.5 ps
at SS; 0 router and 0 DRC violations (258 rules); levels passes on the
tile's run 2; lines and branches 100%; mutants 93.3% (control 85.0%);
94,313 placed cells and 12,907.6 um2 of cells on the 372.816 x 504.630 um
die. ``runs/signoff.csv`` holds the figures that the run recorded.

Run 1's record gave +93.8 ps as the worst setup at SS in functional mode.
That was the first path of the report, in the max-delay group; the first
``core_clk`` path in the same report was +10.3 ps (``scan_lockup_61``). Run 2
reads the figures from the report's slack items instead.
