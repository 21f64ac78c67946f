rast_tile routing, run 5
========================

The tile's whole sign-off run 1 (on route run 4) failed IR drop: 0.588%
(4.11 mV) on VSS and 0.48% on VDD, against the tile's 0.5% share of the 3%
budget. The worst pin was a clock leaf buffer in a cluster of lane cells at
(52.0, 42.66) um. The drop's report lines (``ir/VSS.current.csv`` of that
run) show where it built up:

* the M1 and M2 rails carried about 30 uA over 2 um from the nearest M5
  pair, at x = 49.98 um, with the next pair at 55.38 um;
* the single V2-V3-V4 stack from the M2 rail to that M5 strap carried
  49 uA through about 46 ohm, some 2.3 mV;
* the M5 strap took the rest up to the M6 pin strap.

The fix halves the M5 pitch, from 5.4 to 2.7 um, with the same width and
spacing. The rails' span then halves, and with it each stack's current.
The M6 straps, which are the tile's supply pins, and every other setting
are unchanged. The run took the tile from synthesis to views on commit
36dc10f::

  make views gds LEVEL=rast_tile THREADS=12

Route run 6, on 29a7846, repeated it with the ECO and finish stages
reading the constraints again on the extracted parasitics; its figures
equal run 5's to the tenth of a picosecond, but for setup at FF (+166.1
against +165.2 ps).

Results
-------

==============================  ===================  ===================
Figure                          Route run 4 final    Route run 6 final
==============================  ===================  ===================
Worst setup slack at SS         +13.5 ps             +19.4 ps
Worst hold slack at FF          +5.8 ps              +5.7 ps
Worst hold slack at SS          +19.8 ps             +18.0 ps
Worst setup slack at FF         +169.1 ps            +166.1 ps
Placed cells                    71,490               72,017
Cell area                       11,201.5 um2         11,250.1 um2
SLVT cells                      10.36%               10.1%
Hold buffers                    1.72% of area        1.78% of area
Insertion delay at SS           191 to 211 ps        196.4 to 215.3 ps
Skew at SS                      19.6 ps              18.8 ps
Insertion delay at FF           119 to 138 ps        123.6 to 142.9 ps
Utilization at placement        69.10%               69.5%
Router violations               0                    0
==============================  ===================  ===================

Figures are from the flow's own reports at SS and FF (``6_final_timing.rpt``
and ``6_final_clock.rpt``), functional constraints with the scan paths
timed. The denser M5 straps cost the router nothing that shows: global
routing had no overflow and detailed routing no violation. The IR drop of
this layout is judged by the tile's sign-off run 2.
