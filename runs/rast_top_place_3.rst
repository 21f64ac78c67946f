rast_top placement, run 3
=========================

This run placed the top from the working tree at commit 10e94ca, with the
feeder's two-operand sign add (the RTL fix that run 2 asked for) and the
tiles timed by the views of the routed tile of the reworked RTL
(``build/rast_tile/views``, from ``6_final`` of the tile's second routed
run)::

  make place LEVEL=rast_top THREADS=6
  DEF=build/rast_top/3_place.def openroad -exit -no_splash scripts/check_top_floorplan.tcl

Results
-------

The floorplan check passes. The top's own logic misses setup by 12.9 ps at
most, within the aim of about 35 ps, but two tile-to-tile drain hops miss by
up to 56.9 ps through the tile's timing view.

======================  ====================================================
Figure                  Value
======================  ====================================================
Synthesis               64,961 cells, 11,642 flops, no SLVT
Die                     370.66 x 516.24 um, strip 120.15 um
Placed cells            80,661, 4,566 SLVT (5.7%)
Strip utilization       40.8% of the strip's rows
Global placement        final overflow 0.094
Worst setup slack       -56.9 ps (TNS -555.8 ps), top's own logic -12.9 ps
Worst hold slack        +17.4 ps, ideal clocks
======================  ====================================================

Worst paths::

  u_tile_e0/drain_in_data[124] (rast_tile)  482.37  539.30  -56.93 (VIOLATED)
  u_tile_w0/drain_in_data[41] (rast_tile)   473.90  493.88  -19.98 (VIOLATED)
  u_front.u_feeder.u_lanes.lane_negative[31]$_DFF_P_/D     -12.88 (VIOLATED)
  u_front.u_feeder.u_decode.c_dy2_part[45]$_DFF_P_/D       -10.87 (VIOLATED)

Cause
-----

The hop misses come from the clock-to-output arcs of the tile's Liberty
view, not from the top's wires. The table of ``drain_out_data[124]`` rises
from 294 ps at its smallest load to 625 ps and then falls again to 592 ps,
and those of other outputs are as uneven, while the routed tile times the
same outputs at about 300 ps against a hop's load. Run 2 saw the same fault
on other bits of the same buses. The view is written by the router's own
timing-model command from the finished tile; its tables are under study
and the hop timing of the top stays open until they are right.

=============================  ==========  ==========  ==========
Figure                         Run 1       Run 2       Run 3
=============================  ==========  ==========  ==========
Worst setup slack (ps)         -113.4      -102.1      -56.9
Top's own logic (ps)           -113.4      -61.2       -12.9
TNS (ns)                       -49.9       -1.29       -0.56
=============================  ==========  ==========  ==========

Open and unchecked
------------------

* The tile views' clock-to-output tables, above.
* The top's scan chains are not stitched, and hold into the SRAMs is not
  repaired. No clock tree, routing or IR drop has been run at the top.
