rast_top placement, run 2
=========================

This run placed the top on the RTL of commit ccae515, which holds the feeder
fixes of 0ec620d and 1033154. The back's RTL there is that of 821d6ce.
The flow and RTL were exported from ccae515 with ``git archive``. The tiles
are timed by the views of the routed tile (``build/rast_tile/views`` as written
at 09:23, from ``6_final`` with its SPEF), copied beside the run so that a
later tile run cannot change them. Their hashes are in the run folder
``build/rast_top/place_2``::

  make synth floorplan pdn place LEVEL=rast_top BUILD=build/rast_top/place_2 THREADS=8
  DEF=build/rast_top/place_2/3_place.def openroad -exit -no_splash \
    scripts/check_top_floorplan.tcl

Results
-------

The floorplan check passes. Setup misses by 102.1 ps, all of it caused by
three bad arcs in the tile's timing view, as shown below. Hold meets with
ideal clocks.

======================  ====================================================
Figure                  Value
======================  ====================================================
Synthesis               66,967 cells, 11,642 flops, no SLVT
Tile                    179.28 x 89.64 um
Die                     372.82 x 518.40 um, strip 120.15 um
Placed cells            82,261 with 6,115 taps and end caps, 11,283 um2,
                        3,385 SLVT (4.1%)
Strip utilization       41.1% of the strip's rows
Global placement        final overflow 0.098, top 5% of routing 1.00 of
                        the target horizontally and 0.79 vertically
Worst setup slack       -102.1 ps (TNS -1.29 ns, 38 ends)
Worst hold slack        +37.6 ps, ideal clocks
======================  ====================================================

The failing ends are::

  u_tile_*/drain_in_data[125]              6 ends   -102.1 ps
  u_tile_*/drain_in_data[17]               6 ends     -8.0 ps
  u_front.u_feeder.u_lanes.lane_negative  16 ends    -61.2 ps worst
  u_front.u_feeder.u_lanes.lane_carry      1 end     -19.6 ps
  u_front.u_feeder.u_decode.*_part         9 ends     -7.6 ps worst

The port paths that synthesis reported short all meet after placement:

=============================================  ==========
Path                                           Slack (ps)
=============================================  ==========
``pix_ready`` to ``u_back.tiles_in_back``      +17.6
``u_back.u_pixel_out.entry`` to ``pix_data``   +205.7
``splat_valid`` to ``tile_opened``             +48.8
``splat_ready`` out                            +174.5
SRAM inputs, worst                             +87.7
Resolve, worst                                 +18.4
=============================================  ==========

Cause
-----

The worst path is a drain hop between two tiles, with no top logic on it but
one wire::

  -213.8   clock network delay (ideal)
   765.6   551.8 v u_tile_e1/drain_out_data[125] (rast_tile)
     0.6   552.4 v u_tile_e0/drain_in_data[125] (rast_tile)
  -102.1   slack (VIOLATED)

The tile's view gives ``drain_out_data[125]`` a late clock-to-output of 722 ps
(falling, 1.44 fF) against an early one of 315 ps. Timed in the routed tile
with its own SPEF and the same constraints, that output arrives 425.5 ps
after the clock port at 1.44 fF and 449.6 ps at 5 fF. Across all 437 outputs
of the view the late and early arcs differ by less than 24 ps, except for
three:

=======================  =========  ========
Output                   Early      Late
=======================  =========  ========
``drain_out_data[125]``  315 ps     712 ps
``drain_out_data[17]``   337 ps     651 ps
``term_out_data[258]``   361 ps     569 ps
=======================  =========  ========

Writing the model again from the same database gave the same tables, so the
fault is repeatable and sits in the model writer's late arcs for these pins.

That one path also holds back the repair of the top's own logic. The repair
judged the target out of reach, because one path missed by more than 10% of
the period, and so took fewer steps. The feeder's ``lane_negative`` ends
were left at -61.2 ps. Two experiments in ``build/topdev`` show this:

==========================================  ==========  ==============
Experiment                                  WNS (ps)    Top logic (ps)
==========================================  ==========  ==============
Run 2 as recorded                           -102.1      -61.2
Tile-to-tile paths cut in synthesis only    -102.1      -49.7
A second setup repair on run 2              -102.1      -27.8
Tile-to-tile paths cut in synthesis and     +21.2       +21.2
placement
==========================================  ==========  ==============

With the tile-to-tile paths taken out, which only a corrected view can do,
the whole top meets at placement with 21.2 ps in hand and no failing end.
The committed constraints keep these paths, since they are real.

The ``lane_negative`` ends that fail are the odd bits, which hold the sign
of ``upper_sum + upper_carry + 1`` in ``rast_term_lanes``. The even bits,
without the ``+ 1``, meet. Synthesis builds that sum as three operands, and
the path runs through two full adders and a chain of AND gates (17 cells).
Writing it as one addition with a carry in, ``{upper_sum, 1'b1} +
{upper_carry, 1'b1}``, or deriving it from the plain sum and a carry-free
test of its lower bits, should take it off the critical list.

Compared with run 1
-------------------

===============================  ==========  ==========  =========  ==========
Run                              WNS (ps)    TNS (ns)    Hold (ps)  SLVT
===============================  ==========  ==========  =========  ==========
1, commit 96c600a, placed views  -113.4      -49.9       +29.2      24.8%
2, commit ccae515, routed views  -102.1      -1.29       +37.6      4.1%
2, tile-to-tile paths cut        +21.2       0           +35.8      6.5%
===============================  ==========  ==========  =========  ==========

The feeder fixes took the feeders from 113 ps short to within 62 ps, or to
meeting once the repair is not held back, with a sixth of the SLVT cells.

Open and unchecked
------------------

* The tile's view must be written again with correct late arcs for
  ``drain_out_data[125]``, ``drain_out_data[17]`` and ``term_out_data[258]``
  before the top's timing means anything at these hops.
* The odd ``lane_negative`` bits in ``rast_term_lanes`` are the RTL's
  nearest miss. They meet only when the repair runs in full.
* The clock tree, hold repair and routing of the top were not run, nor was
  the top's scan stitching. The other open items of run 1 still stand.
