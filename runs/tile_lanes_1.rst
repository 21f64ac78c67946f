Tile lanes 1: lanes flat in synthesis against lanes kept whole
==============================================================

Release 1.0 kept each pixel lane as its own module through synthesis, so
that every lane cell carried the lane's path and placement could seed the
lane columns from it. An early trial on an older RTL put the cost at about
9% of the tile. We measured it again on the frozen RTL and placed both
netlists at the 1.0 outline (324 rows, 179.28 x 89.64 um).

Both builds used the same flow apart from the synthesis setting: timed
placement that keeps no buffers of its own rough-placement repair, and the
new column seeding. With flat lanes only the lane registers and clock gates
keep the path ``g_lane[N].u_lane``, so the seeding takes those and then lets
every other cell join the column that most of its loads sit in, pass by pass
backwards from the registers (nets of more than 32 loads are left out). In
the flat netlist 13,737 cells are named and 40,054 join a column in 22
passes. With kept lanes nearly every cell is named.

Results
-------

Cell counts are the stage reports' ``cells`` lines, tap cells included.

=====================================  ===============  ===============
Figure                                 Lanes kept       Lanes flat
=====================================  ===============  ===============
Synthesis cells                        63,522           58,064
Synthesis area, um2                    9,430.7          9,053.4
Placement cells                        66,523           61,752
Placement area, um2 (utilization)      10,770 (70%)     10,350 (67%)
Placement setup, ideal clocks, ps      +16.0            +20.1
Estimated wire, um                     417,639          464,801
Routing estimate, top 5% H / V         0.839 / 1.011    0.928 / 1.047
Global route cells                     71,740           66,361
Global route setup SS / hold FF, ps    +9.7 / +6.5      +13.9 / +6.9
Global route overflow                  0                0
Detailed route violations              0                0
=====================================  ===============  ===============

The flat netlist has 5,458 fewer cells at synthesis and 5,379 fewer at
global route, with the same timing and a clean route. Its wires are 11%
longer, because the lane columns mix at their borders: registers of
neighbouring lanes interleave, and the logic that feeds several lanes
settles between them. The pictures show the lane registers (flat) and all
lane cells (kept) in the colour of their lane, and the term buffers in
green:

* ``doc/images/rast_tile_lanes_kept.png``
* ``doc/images/rast_tile_lanes_flat.png``

A flat build whose timed placement kept its own repair buffers left one
global routing edge over capacity, and was not routed further.

Decision
--------

The tile is synthesized flat from here on. At its fitted outline (318
rows, tile route run 10) the final tile has 63,882 cells against 70,340
in release 1.0.1, counted as in the plan's size table.

What was not checked
--------------------

The trials ran to detailed routing but not to the ECO stage or
sign-off. Only one placement seed was tried for each netlist.
