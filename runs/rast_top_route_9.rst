rast_top routing, runs 9 to 11
==============================

Three runs of the top from the floorplan or the clock tree to GDS, each on
the tile of tile route run 5 or 6 (M5 pairs every 2.7 um), with::

  make finish gds LEVEL=rast_top BUILD=build/rast_top THREADS=10

Run 9 (commit 36dc10f)
----------------------

The top on the new tile's views and nothing else changed. The flow's
final report read -8.3 ps of setup at SS (TNS -11.6 ps), on ``scan_out[7]``,
``scan_out[55]`` and ``scan_out[31]``; route run 8 had +6.8 ps. Each of
these paths is the tile's clock-to-output arc for chain 7 (396 ps at SS,
of which 204 ps lie after the tile's last flop: its QN, two inverters and
the BUFx4 port buffer) and three BUFx12f across about 150 um of the top to
the die's side edge.

Run 10 (commit 29a7846)
-----------------------

The ECO and finish stages read the SDC again once the extracted
parasitics are in, so that the port budgets follow the extracted clock
arrivals, as sign-off's do. That moved the required time of
``scan_out[7]`` by 0.4 ps only (setup -7.9 ps, TNS -10.5 ps). The rest of
the gap lies in the reference pin: with both corners loaded, the
constraints take the register whose arrival is nearest the mean at both
corners at once, which at SS sat about 20 ps before the SS mean that a
one-corner session takes. A sign-off run of the timing checks alone on
this layout passed all eight (slack, clocks, electrical, sdc, constrained,
exceptions, corners, parasitics): setup +16.6 ps and hold +5.0 ps worst
over all modes and corners.

A trial of power and IR drop on route run 8's layout, with each tile's own
power of 41.47 mW added (top trial 2), read 3.41% of drop on VDD and
3.98% on VSS against 2.5%, worst at the centres of tiles e1 and e3. The
trial without the tiles' power had read 1.14% and 1.60%. The segment
currents showed the load: the most on any M9 segment was 7.7 mA and on
M8 4.2 mA, on 1.6 um straps of about 0.25 ohm/um; a bump's share of the
tiles' current crossed some 10 um of them.

Run 11 (commit 6aadcc8)
-----------------------

The top's grid: M8 and M9 pairs at the deck's widest strap (2 um, M8.W.5
and M9.W.5) with the 1 um spacing that wide edges need (M8.S.8, M9.S.8),
every 6.0 um in place of 1.6 um straps every 10.8 um; M7 pairs every
5.4 um in place of 10.8 um (signals use 2.75% of M7's tracks). The bump
feed points follow the new M9 straps (``make bumps``: 630 points on VDD,
567 on VSS).

==============================  ==========  ==========  ==========
Figure (flow, final)            Run 9       Run 10      Run 11
==============================  ==========  ==========  ==========
Worst setup slack at SS         -8.3 ps     -7.9 ps     -16.3 ps
Setup TNS at SS                 -11.6 ps    -10.5 ps    -50.4 ps
Worst hold slack at FF          +5.3 ps     +5.3 ps     +6.1 ps
Worst hold slack at SS          +18.4 ps    +18.4 ps    +9.2 ps
Worst setup slack at FF         +136.5 ps   +136.5 ps   +140.7 ps
Placed cells                    100,292     100,292     100,449
SLVT cells                      19.9%       19.9%       18.6%
Hold buffers                    2.02%       2.02%       2.30%
Register insertion at SS        446 to 492  446 to 492  405 to 459
Register skew at SS             45.9 ps     45.9 ps     54.2 ps
Router violations               0           0           0
==============================  ==========  ==========  ==========

In run 11 the tree came out shorter at SS (register mean 431.8 ps against
477.6 ps), and the flow's required time for ``scan_out[7]`` fell by 43.6 ps
while its arrival fell by 35.2 ps: eight scan_out ports stand between
-16.3 and -2.2 ps in the flow's report. Sign-off, one corner at a time,
takes its reference pin at each corner's own mean, and its slack check of
run 11 passed every item: setup +19.3 ps at SS (``dx0[3]`` to
``part_dx2[31]`` in the feeder), output setup +25.0 ps at SS on
``u_tile_e0/scan_out[7]`` to ``scan_out[39]``, hold +6.1 ps at FF. The
flow's figure stands in ``signoff/pending`` as ``rast_top_flow_setup``,
so that CI's gate reports it as open.

Power and IR drop of run 11, with each tile's 42.31 mW from the tile's own
sign-off run (top IR trial on run 11): 418.5 mW in all, IR drop 1.34% on
VDD (9.38 mV, at a clock leaf buffer of the strip) and 1.78% on VSS
(12.5 mV, over tile e3), against 2.5%.

The cause of the scan_out margin lies in the tile: the chain's last flop
is an SDFHx1 whose QN also drives functional logic, 88 ps from clock to
QN, then two inverters and the BUFx4 port buffer. The tile's own budget
of half the period leaves it 124.6 ps there, so its flow does not speed it
up. A tighter budget on the tile's scan_out in the tile's flow constraints
would give the top room; that needs a tile run and a tile sign-off run.
