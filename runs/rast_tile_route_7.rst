rast_tile routing, run 7
========================

The top's thinnest setup margin in top sign-off run 2 was on the ``scan_out``
ports that carry the tiles' chain ends: +25.0 ps on ``scan_out[39]`` (tile
e0, chain 7) and +29.5 ps on ``scan_out[15]`` (tile w1, chain 7). Inside the
tile those paths had room to spare against the 345 ps functional budget, so
the tile's flow never worked on them. In tile route run 6 the chain end of
chain 7 was an RVT ``SDFHx1`` whose ``QN`` also drives lane logic, followed
by two inverters and the port buffer::

  g_lane[7].u_lane.table_product[7]$_DFF_P_/CLK  201.5   (clock arrival)
  .../QN (SDFHx1_ASAP7_75t_R)                    289.5
  rebuffer2033/Y (INVx1_ASAP7_75t_SL)            323.9   fanout 4
  g_lane[7].u_lane._09434_/Y (INVx1_ASAP7_75t_R) 348.9
  output5521/Y (BUFx4_ASAP7_75t_R)               403.2
  scan_out[7]                                    405.3

The fix gives the ``scan_out`` ports a 490 ps output budget in the flow's
constraints, 145 ps more than the functional budget that sign-off keeps, so
that repair after the tree and after routing speeds up the chain ends. The
run took the tile from the clock tree to views on commit cc05782::

  make finish gds views LEVEL=rast_tile THREADS=8

The final slack now comes from one session a corner (commit 27c7d58), as
sign-off times it.

Results
-------

Arrival at the ``scan_out`` ports at SS, from the tile's clock port, with the
functional constraints on the final layout and SPEF:

==========  ===============  ===============
Port        Route run 6      Route run 7
==========  ===============  ===============
scan_out 0  356.5 ps         309.2 ps
scan_out 1  365.9 ps         302.0 ps
scan_out 2  334.9 ps         318.1 ps
scan_out 3  425.7 ps         342.2 ps
scan_out 4  354.6 ps         318.0 ps
scan_out 5  358.6 ps         311.2 ps
scan_out 6  364.1 ps         313.1 ps
scan_out 7  405.3 ps         315.6 ps
==========  ===============  ===============

Flow figures (the flow's constraints, one session a corner):

==============================  ===================  ===================
Figure                          Route run 6 final    Route run 7 final
==============================  ===================  ===================
Worst setup slack at SS         +19.4 ps             +13.1 ps
Worst setup slack at FF         +165.6 ps            +88.0 ps
Worst hold slack at SS          +18.0 ps             +17.7 ps
Worst hold slack at FF          +5.7 ps              +5.0 ps
Placed cells                    72,017               72,129
Cell area                       11,250.1 um2         11,255.0 um2
SLVT cells                      10.1%                9.8%
Hold buffers                    1.78% of area        1.81% of area
Insertion delay at SS           196.4 to 215.3 ps    197.4 to 215.4 ps
Skew at SS                      18.8 ps              18.1 ps
Router violations               0                    0
==============================  ===================  ===================

The worst setup path at SS is now a lane's ``trans_high`` register, a
functional path, 6.3 ps worse than in run 6. Setup at FF now ends on the
``scan_out`` ports under the 490 ps flow budget (+88.0 ps), where sign-off
uses 345 ps. Run 6's figures were taken again on its final layout with the
same one-corner sessions.
