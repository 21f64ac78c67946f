rast_tile sign-off, run 2
=========================

The whole sign-off of the tile ran on commit 09a44ad, from a clean worktree
of that commit with the build of tile route run 6 (layout equal to route
run 5's, M5 pairs every 2.7 um; RTL 728bae7)::

  signoff run signoff/rast_tile.toml -j 4 --record

It took 2 h 22 min beside the top's flow, trials of the top and the
project's own checks. The verdict is **SIGNOFF PASS**: 26 checks passed,
and 8 had nothing to judge (frozen, macros, antenna, rebuilt, levels,
goals, faults, record). The log, in the order the checks ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 62 s
  PASS  size         2 of 2 items passed, 74 s
  PASS  design       14 of 14 items passed, 84 s
  PASS  structure    6 of 6 items passed, 91 s
  PASS  lvs          7 of 7 items passed, 336 s
  PASS  grid         7 of 7 items passed, 917 s
  PASS  equiv        5 of 5 items passed, 1186 s
  PASS  parasitics   3 of 3 items passed, 1854 s
  PASS  electrical   13 of 13 items passed, 1855 s
  PASS  slack        30 of 30 items passed, 1860 s
  PASS  corners      11 of 11 items passed, 1860 s
  PASS  crossings    2 of 2 items passed, 5451 s
  PASS  exceptions   3 of 3 items passed, 6541 s
  PASS  clocks       10 of 10 items passed, 6543 s
  PASS  constrained  19 of 19 items passed, 6543 s
  PASS  sdc          20 of 20 items passed, 6544 s
  PASS  power        3 of 3 items passed, 6775 s
  PASS  routing      5 of 5 items passed, 7091 s
  PASS  bench        15 of 15 items passed, 7170 s
  PASS  ir           2 of 2 items passed, 7244 s
  PASS  coverage     3 of 3 items passed, 7315 s
  PASS  rtl          6 of 6 items passed, 7780 s
  PASS  drc          3 of 3 items passed, 7980 s
  PASS  gatesim      24 of 24 items passed, 8341 s
  PASS  mutants      2 of 2 items passed, 8523 s
  SIGNOFF PASS rast_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Worst slack, from the report's slack items (TNS is 0 wherever the worst
slack is positive):

==================  ==========  ==========  ==========
Worst slack (ps)    SS          TT          FF
==================  ==========  ==========  ==========
Setup, func         +22.6       +127.3      +180.4
Hold, func          +17.7       +10.6       +4.7
Setup, shift        +4,677.6    +4,782.3    +4,835.4
Hold, shift         +17.7       +10.6       +4.7
Output setup, func  +56.3       +142.8      +182.8
Output hold, func   +103.2      +63.6       +31.0
==================  ==========  ==========  ==========

The worst setup path at SS runs from ``tile_id[2]`` to ``slot_offset[2]``;
the worst hold path at FF is an SI path in lane 3 (``full_w[63]`` to
``addend_r[1]``), the same in both modes.

Other figures: IR drop 0.295% on VDD (2.06 mV) and 0.254% on VSS (1.78 mV)
against 0.5%, from 0.588% on VSS in run 1; power 42.31 mW on the workload's
load window at TT; clock latency 188.2 ps and skew 18.9 ps at SS; 0 router
violations and 0 DRC violations; lines and branches 100%; mutants 93.3%
(control 95.0%); 70,228 placed cells, 11,197.9 um2 of cells on a
179.28 x 89.64 um die. ``runs/signoff.csv`` holds the figures that the
run recorded.
