rast_tile clock tree, run 1
===========================

The clock tree was built on the placed tile of RTL commit 8bb9d9a, copied out
of git into ``build/rast_tile/rtl_8bb9d9a`` because the working tree held RTL
edits that were not committed. The flow is that of commit 89783ce::

  S=build/rast_tile/rtl_8bb9d9a
  make cts LEVEL=rast_tile RTL_FILES="$S/rast_pkg.sv $S/rast_clock_gate.sv \
    $S/rast_sync.sv $S/rast_tile.sv $S/rast_lane.sv"

The stage puts a buffer on every input port, builds the tree below the root
clock gate, reads the constraints again so that the port budgets follow the
tree, and repairs setup and then hold with a 5 ps margin, with the SS and FF
libraries loaded together.

Results
-------

Insertion delay and skew are measured by ``scripts/clock_report.tcl`` from the
clock port to the register clock pins, as late arrivals with the 5% derate and
the port's driving cell.

=====================================  ===================  ===================
Figure                                 SS                   FF
=====================================  ===================  ===================
Registers                              14,346               14,346
Insertion delay, min to max            236.8 to 239.4 ps    150.7 to 153.5 ps
Skew                                   2.6 ps               5.8 ps
Largest clock slew at a register       29.6 ps              17.9 ps
Worst setup slack                      +2.7 ps              +126.2 ps
Worst hold slack                       +10.6 ps             +5.6 ps
=====================================  ===================  ===================

The tree holds 550 SLVT buffers in up to nine levels below the root gate. The
tile has 76,908 cells, 15.1% of them SLVT, and 877 hold buffers of 67.9 um2,
0.6% of the cell area. Setup TNS is 0 at SS and hold TNS is 0 at FF.

Cause and fix
-------------

A tree of the router's default RVT buffers reached 286 to 293 ps, over the
tile's budget of 250 ps. LVT buffers (BUFx4f to BUFx24) brought it to 234 ps
and SLVT buffers to 197 ps, both by the tree builder's own estimate. We chose
SLVT, which leaves room for the wires of the routed tree, at a cost of 550
SLVT cells. The skew bound of 25 ps keeps the builder from spending skew on
setup. It reported::

  [INFO CTS-0901]  Latency 225.7 - 227.4 ps, skew 1.7 ps, largest slew at a register 23.3 ps, wire 14441 um

Before repair, hold failed on 471 endpoints at FF, almost all direct scan
connections from QN to the next SI and the ``tile_rst_n`` path from its port.
Hold repair added 901 buffers (BUFx2 and BUFx4).

A first sign-off trial on the routed tile found 138 input ports
(``drain_in_data``, ``drain_in_index``, ``drain_in_valid``) that drive an AO32
of the drain pass directly. The stage now buffers every input port before
the tree. This added about 400 cells and raised the SLVT share from 11.1% to
15.1%, because repair then had to win back the buffers' delay.

=====================================  ===============  ===============
Run                                    First tree       Input buffers
=====================================  ===============  ===============
Insertion delay at SS, max             239.0 ps         239.4 ps
Skew at SS                             2.0 ps           2.6 ps
Worst setup slack at SS                +3.1 ps          +2.7 ps
Worst hold slack at FF                 +5.3 ps          +5.6 ps
Cells, SLVT share                      73,112, 11.1%    76,908, 15.1%
Hold buffers, share of cell area       921, 0.74%       877, 0.59%
=====================================  ===============  ===============

Open and unchecked
------------------

* The tile's own tree is counted here from the clock port with the driving
  cell and the late derate. Without them, as the tile's timing view gives it,
  the SS tree delay is 193 to 240 ps depending on the input slew.
* Hold is repaired in functional mode only. Shift mode, with 0 ps of minimum
  input delay on every port, is left to the margin.
* Buffering every output port as well raised the insertion delay to 259 ps
  and left setup at -10.4 ps, so outputs are not buffered (see the routing
  record for what this leaves open).
