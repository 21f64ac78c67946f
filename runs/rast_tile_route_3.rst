rast_tile routing, run 3
========================

The top's placement run 3 missed setup by 56.9 ps on tile-to-tile drain
hops, read through the clock-to-output tables of the tile's Liberty view.
The table of ``drain_out_data[124]`` rose from 294 ps at the smallest load
to 625 ps at 23 fF and fell again, and the routed tile showed why: each
output flop drove its port through an ``INVx1`` (the scan flops have only
QN), which the timing model swept up to 46 fF. This run buffers every
output at its pin with a ``BUFx4`` in the clock tree stage, as the inputs
already were, and takes the tile from its placed checkpoint to the finished
layout and views on flow commit 0e7fcb7::

  make cts LEVEL=rast_tile THREADS=8
  make views gds LEVEL=rast_tile THREADS=8

The same commit moves the stages from the tree on to a flow SDC
(``constraints/rast_tile.flow.sdc``). It keeps ``scan_en`` free, so the
SI paths still get hold repair, but drops its outside delay. With the
outputs buffered, the first tree run missed setup by 17.1 ps at the root
clock gate's SE pin: the root gate takes its clock about 250 ps ahead of
the registers, and the outside delay counts from their mean arrival, so
no repair could meet it. ``scan_en`` is static in functional mode, and the
sign-off modes hold it by case analysis (functional) or time it at 10 ns
(shift).

Results
-------

==============================  ===================  ===================
Figure                          ECO run 1 final      Route run 3 final
==============================  ===================  ===================
Worst setup slack at SS         +1.3 ps              +13.4 ps
Setup TNS                       0                    0
Worst hold slack at FF          +5.3 ps              +5.0 ps
Worst hold slack at SS          +14.6 ps             +22.9 ps
Worst setup slack at FF         +120.5 ps            +164.3 ps
Cells                           71,954               71,546
Cell area                       11,247.4 um2         11,212.6 um2
SLVT cells                      9.9%                 12.7%
Hold buffers                    2.26% of area        1.80% of area
Insertion delay at SS           224 to 239 ps        226 to 240 ps
Skew at SS                      15.3 ps              14.5 ps
Insertion delay at FF           141 to 156 ps        142 to 155 ps
Global route overflow           0                    0
Router violations               0                    0
==============================  ===================  ===================

The ECO stage found nothing to repair on the extracted layout. Each stage
took minutes on 8 threads.

The views now give flat, monotonic clock-to-output tables. At SS and the
smallest load, ``drain_out_data[124]`` reads 347 ps from the tile's clock
pin, which holds the tile's own insertion delay, and 648 ps at the largest
load of 46 fF::

  before  293.78, 298.94, 329.94, 449.35, 624.32, 591.9
  after   347.23, 357.38, 386.1, 498.25, 647.83

Open
----

The project's layout checks pass on this layout (SLVT 13.01%, hold buffers
1.80%, utilization at placement 69.98% against 68% within 2 points). The
top has not yet been rebuilt on these views.
