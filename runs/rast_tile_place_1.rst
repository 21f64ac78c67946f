rast_tile placement, run 1
==========================

The tile went from RTL to a placed database with scan at the slow corner
(SS, 0.63 V, 100 C), with ideal clocks, 5% derates and 20 ps of setup
uncertainty. The RTL is that of commit e3f1d48, copied out of git into
``build/rast_tile/rtl_e3f1d48`` because the working tree held edits that were
not committed yet. The flow is that of commit 623db5b::

  S=build/rast_tile/rtl_e3f1d48
  make place views LEVEL=rast_tile RTL_FILES="$S/rast_pkg.sv $S/rast_clock_gate.sv \
    $S/rast_sync.sv $S/rast_tile.sv $S/rast_lane.sv"
  make check-floorplan tile-picture LEVEL=rast_tile RTL_FILES="..."

Results
-------

Setup is met at placement with 23.0 ps to spare. The floorplan check passes
all 18 of its items.

======================  ====================================================
Figure                  Value
======================  ====================================================
Synthesis               70,131 cells, 14,142 flops, 9,712 um2, no SLVT
Die                     181.44 x 90.72 um, 328 rows
Utilization             67.7% at the floorplan, 71% after placement
Placed cells            77,077 with 1,811 taps and end caps, 9,438 SLVT (12.2%)
Scan                    8 chains of 1,767 or 1,768 flops
Worst setup slack       +23.0 ps (TNS 0)
Worst hold slack        -9.5 ps, ideal clocks, not repaired yet
Global placement        final overflow 0.099
======================  ====================================================

The worst setup paths are inside the lanes, from the coverage register to
the alpha registers (``g_lane[0].u_lane.coverage[11]`` to
``g_lane[0].u_lane.alpha_red[6]``, 23.0 ps), followed by ``scan_en`` to the
SE pins through its buffer tree (26.0 ps) and the output ports
(``term_out_data[17]``, 71.3 ps). The drain output register has 119 ps.

Cause and fix
-------------

The first placement of the committed tile (RTL e39c699) missed by 203 ps. Its
worst path came from the ``tile_id`` port, which has 345 ps outside the tile,
into the lanes' cross term, and the worst path between registers (-168 ps)
ran from the shared ``lane_opacity`` register through 250 ps of buffering
across the tile into the alpha product. Commit e3f1d48 registers the tile
position and the column terms and copies alpha for each colour product, which
brought the miss to 52 ps. Letting repair use SLVT cells at placement, while
synthesis still uses none, closed the rest.

The lanes start in eight columns across the tile, with the term register and
buffers in the middle column, and global placement goes on from there. On a
netlist of an uncommitted version of the tile, the same flow missed by 50 ps
without the start columns and met with 12 ps to spare with them. Fences (regions) did worse, by
more than 80 ps, because they keep the shared control and drain logic out of
the columns.

===============================  ===========  ===========  ==========  =======
Run                              WNS (ps)     TNS (ps)     Hold (ps)   SLVT
===============================  ===========  ===========  ==========  =======
RTL e39c699, no SLVT             -203.3       -107,164     -9.7        0%
RTL e3f1d48, no SLVT             -52.2        -4,404       -9.4        0%
RTL e3f1d48, SLVT in repair      +23.0        0            -9.5        12.2%
===============================  ===========  ===========  ==========  =======

Open and unchecked
------------------

* Hold fails by up to 9.5 ps on direct scan connections (QN to the next SI)
  and on ``tile_rst_n`` from its port. Hold is repaired only after the clock
  tree, which is not built yet.
* The timing views in ``build/rast_tile/views`` come from this placed
  database with ideal clocks. They serve the top's first placement and must be
  written again after the tree and routing.
* Routing, DRC and IR drop are not run. The shift-mode SDC was read on the
  placed database without errors, but its paths were not repaired.
* The scan chains are stitched by location but were not flushed in a
  simulation. Each stage inverts the shifted data.
