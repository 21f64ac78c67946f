rast_top routing, run 12
========================

Top route run 11 left one open row: the flow's final report read -16.3 ps
of setup at SS on eight ``scan_out`` ports, where top sign-off run 2 read
+25.0 ps on the same layout. Two changes came before this run.

The flow's final timing now runs one session a corner (commit 27c7d58).
On run 11's layout that moved the worst port, ``scan_out[15]``, from -16.3
to -11.2 ps, since the reference pin is then chosen at SS alone. The rest
of the gap is in the timers. Both sessions take a register at the SS mean
clock arrival as the budgets' reference (the flow
``divide_remainder[66]``, mean 403.8 ps; sign-off ``word[101]``, 406.6 ps),
but they place the external capture differently::

  flow, one corner      375.7 ps  early arrival of the reference pin
                       + 13.9 ps  clock reconvergence pessimism
  sign-off              433.6 ps  late arrival of the reference pin
                        + 0.0 ps

The router's timer takes the early arrival on the capture side of a
``-reference_pin`` output delay and credits the common clock path, and
sign-off takes the late arrival. The flow is therefore about 44 ps
pessimistic on these outputs, and the two reports cannot read the same
slack there. We leave it so, because the flow's reading is the safer one,
and the margin now covers both.

The tile's chain ends are faster by 47 to 90 ps (tile route run 7, a
490 ps ``scan_out`` budget in the tile's flow), and this run took the top
from synthesis to GDS on those views (commit cc05782 and the routing
setting below)::

  make finish gds LEVEL=rast_top BUILD=build/rast_top THREADS=10

The first attempt stopped at global routing with five edges one track
over, all in the die's south margin under the pin-side corners of the
list buffer SRAMs, with tracks still free. The limit on such edges went
from four to six, and the detailed router left no violation.

Results
-------

==============================  ===================  ===================
Figure                          Route run 11 final   Route run 12 final
==============================  ===================  ===================
Worst setup slack at SS         -11.2 ps (1)         +15.1 ps
Worst port, ``scan_out[15]``    -11.2 ps             +89.8 ps
Worst setup slack at FF         +140.6 ps (1)        +145.5 ps
Worst hold slack at SS          +9.8 ps (1)          +21.0 ps
Worst hold slack at FF          +5.9 ps (1)          +6.6 ps
Placed cells                    100,449              101,773
Cell area                       13,086.5 um2         13,087.9 um2
SLVT cells                      18.6%                12.7%
Hold buffers                    2.30% of area        1.48% of area
Register insertion at SS        (2)                  417.7 to 469.7 ps
Register skew at SS             (2)                  52.0 ps
Global route overflow           3 edges              5 edges
Router violations               0                    0
==============================  ===================  ===================

(1) Run 11's layout timed again with one session a corner. The run's own
two-corner report read -16.3 ps at SS and +6.1 ps of hold at FF.
(2) Not taken again.

The worst setup path at SS is now functional, a resolve divider register
(``u_back.u_resolve.divide_remainder[238]``), and the row
``rast_top_flow_setup`` leaves the pending list. The final slack of this
layout in sign-off comes from the clean sign-off run.
