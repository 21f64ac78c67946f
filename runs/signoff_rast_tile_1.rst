rast_tile sign-off, run 1
=========================

The whole sign-off of the tile ran on commit 5890a2b, from a clean worktree
of that commit with the build of tile route run 4 (RTL 728bae7)::

  signoff run signoff/rast_tile.toml -j 4 --record

It took 2 h 31 min beside the top's flow and other checks. The verdict is
SIGNOFF FAIL, with 24 checks passed and one failed::

  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        5 of 5 items passed
  PASS  rtl          6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  FAIL  ir           1 of 2 items passed
          fail drop/VSS: 0.58771 % (at most 0.5), 4.11 mV at clkbuf_leaf_6__03573_ (52.002, 42.66)

==================  ==========  ==========  ==========
Worst slack (ps)    SS          TT          FF
==================  ==========  ==========  ==========
Setup, func         +19.1       +141.4      +180.2
Hold, func          +16.4       +11.0       +5.0
Setup, shift        +4,714.9    +4,796.4    +4,835.2
Hold, shift         +16.4       +11.0       +5.0
==================  ==========  ==========  ==========

Power over the workload's load window is 41.47 mW at TT for one tile
(internal 25.03, switching 16.30, leakage 0.14, clock 6.43 mW). The figures
are in ``runs/signoff.csv``.

The IR-drop miss is the VSS rail, fed over the tile's 17 M6 pin straps:
0.588% against the 0.5% share of the plan. It stands in ``signoff/pending``.
The lock check was N/A in the worktree, which has no locked copy beside
it; CI runs it on every landing.
