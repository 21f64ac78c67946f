rast_tile routing, run 4
========================

The tile's first whole sign-off run (on route run 3) failed setup in
functional mode at SS by 191.7 ps, on ``scan_en`` into the SE pins of
14,370 flops, because the tile's functional constraints left ``scan_en``
free with half the period outside. Its RTL check also stopped on the lane's
exp2 lookup, which was read as a memory cell. This run takes the tile from
synthesis to views on commit 2e77a43::

  make views gds LEVEL=rast_tile THREADS=12

Changes
-------

* ``constraints/rast_tile.func.sdc`` holds ``scan_en`` low, as the top's
  does, so the functional mode times functional paths only. The flow's SDC
  frees it again, so that SI paths keep their hold repair, and gives the hop
  inputs the shift mode's minimum delay of 0 ps. Sign-off's shift mode had
  found 0.3 ps of hold at FF on ``drain_in_index`` there.
* The lane's value, step and triple tables are packed arrays, so each
  lookup is a multiplexer.
* The root clock gate is swapped for ``ICGx4_ASAP7_75t_SL`` at the
  floorplan. The RTL's ``ICGx1`` in RVT took 31 ps at SS, and route run 3
  had reached 256 ps of insertion, over the plan's 250 ps.
* Global routing left one edge one track over, on M2 in the first attempt
  and on M3 in the second (16 nets on 15 tracks in lane 6, through every
  round of rip-up). M2 now keeps 0.25 of its capacity back and M3 0.15.

Results
-------

==============================  ===================  ===================
Figure                          Route run 3 final    Route run 4 final
==============================  ===================  ===================
Worst setup slack at SS         +13.4 ps             +13.5 ps
Worst hold slack at FF          +5.0 ps              +5.8 ps
Worst hold slack at SS          +22.9 ps             +19.8 ps
Worst setup slack at FF         +164.3 ps            +169.1 ps
Synthesized cells               63,129               63,522
Placed cells                    71,546               71,490
Cell area                       11,212.6 um2         11,201.5 um2
SLVT cells                      12.7%                10.36%
Hold buffers                    1.80% of area        1.72% of area
Insertion delay at SS           226 to 240 ps        191 to 211 ps
Skew at SS                      14.5 ps              19.6 ps
Insertion delay at FF           142 to 155 ps        119 to 138 ps
Utilization at placement        69.98%               69.10%
Die                             178.20 x 89.10 um    179.28 x 89.64 um
Router violations               0                    0
==============================  ===================  ===================

Figures are from the flow's own reports at SS and FF with the functional
constraints and the scan paths timed. The ECO stage resized nothing and
rerouted two nets. The root gate alone saved about 40 ps, more than its
own delay, because the tree builder then balanced the lane gates' branches
with fewer levels.
