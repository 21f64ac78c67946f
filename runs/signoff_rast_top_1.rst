rast_top sign-off, run 1
========================

The whole sign-off of the top started on commit 5890a2b, from a clean
worktree of that commit with the build of top route run 8 and tile route
run 4::

  signoff run signoff/rast_top.toml -j 4 --record

The run had not ended when this record was written; these checks had
reported after 1 h 40 min::

  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  structure    7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  crossings    8 of 8 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  equiv        5 of 6 items passed
          fail macros: 64 of 4942 macro inputs differ from the synthesised netlist: u_tile_e0/scan_in[6], ...
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  coverage     3 of 3 items passed
  FAIL  rtl          4 of 6 items passed
          error registers: 1230 of 11853 registers' next states are undecided, with differences elsewhere
          fail macros: 64 of 4942 macro inputs differ from the RTL: u_tile_e0/scan_in[6], ...

==================  ==========  ==========  ==========
Worst slack (ps)    SS          TT          FF
==================  ==========  ==========  ==========
Setup, func         +93.8       +268.8      +362.2
Hold, func          +21.8       +10.3       +5.5
Setup, shift        +4,519.0    +4,628.0    +4,686.1
Hold, shift         +21.8       +10.3       +5.5
==================  ==========  ==========  ==========

Both equivalence failures come from the scan chains: the RTL ties each
tile's ``scan_in`` to 0, and the layout stitches it to a lockup latch. The
top's [[inserted]] entry covers its own scan ports but not the tiles'
pins. The project's proof of the same netlist, with those pins tied as in
the RTL, passes. The remaining checks (drc, power, IR drop with the bump
feed points, clocks, sdc, exceptions, mutants, bench, gate simulation and
the project checks) had not reported, so the top has no whole run yet and
``runs/signoff.csv`` holds the tile's figures only.

An earlier partial run on the top of route run 7 passed clocks, sdc,
constrained and exceptions, and failed setup on ``scan_in`` to SI paths
(-440.7 ps at SS), port buffers on two splat inputs and the crossings
list; route run 8 and the configuration fixed all three, as the slack,
electrical and crossings lines above show.
