rast_tile routing and finish, run 1
===================================

The tile was routed and finished from the clock tree of run
``rast_tile_cts_1``, on RTL commit 8bb9d9a and flow commit 89783ce::

  make finish views tile-routed-picture LEVEL=rast_tile RTL_FILES="..."

Global routing uses M2 to M6, with capacity adjustments of 0.3 on M2, 0.2 on
M3 and 0.05 on M4 to M6. Repair on the global routes adds hold buffers and
resizes, and a full global route of the repaired netlist gives the guides.
The stage stops before detailed routing unless that route has no overflow and
timing is within 10 ps of setup and 2 ps of hold. Detailed routing ran on 8
threads. The finish stage fills every row, extracts the wires with the
platform's ``rcx_patterns.rules`` and times the tile with that SPEF read for
each corner.

Results
-------

=====================================  ================  ================  ================
Figure                                 Global route      Global route,     Final, extracted
                                       before repair     repaired
=====================================  ================  ================  ================
Worst setup slack at SS                -7.4 ps           -1.6 ps           +11.9 ps
Setup TNS                              -24.1 ps          -1.6 ps           0
Worst hold slack at FF                 +1.0 ps           +5.2 ps           +5.1 ps
Worst hold slack at SS                 +3.2 ps           +17.6 ps          +17.4 ps
Overflow                               0                 0                 n/a
=====================================  ================  ================  ================

The detailed router left 0 violations. The finished tile has 76,831 cells
(11,509 um2, 74% of the core), 14.8% of them SLVT, and 1,399 hold buffers of
115.8 um2 (1.0% of the cell area). Fillers close every row (15,494.5 um2 of
rows, no gap left). At SS the clock reaches the registers in 226.3 to 236.4
ps with 10.1 ps of skew and at most 30.6 ps of slew, at FF in 144.3 to 153.8
ps with 9.5 ps of skew.

The worst setup path at SS runs from ``splat_weight[8]`` to
``splat_weight_green_triple[18]`` (+11.8 ps). The worst hold paths at FF are
direct scan connections, such as ``g_lane[5].u_lane.full_t[3][10]`` QN to
``fill_b[48]`` SI (+7.2 ps before the input buffers, +5.1 ps now).

The whole flow from the placed tile to the views takes about 2.5 minutes.
The outputs are ``6_final.odb``, ``6_final.def``, ``6_final.gds`` (cells'
layouts from the kit's GDS), ``6_final.v``, ``6_final_{ss,tt,ff}.spef`` and
the views ``rast_tile.lef`` and ``rast_tile_{ss,tt,ff}.lib``, each corner
written in a session of its own.

Cause and fix
-------------

With adjustments of 0.5 on M2, 0.3 on M3 and 0.2 above, nine gcell edges
stayed over capacity. 0.3, 0.2 and 0.1 cleared them on the first netlist, but
after the input buffers one edge on M6 was left, and 0.05 above M3 cleared
it. On a netlist of uncommitted RTL, global routing without slack weights
cleared a congested spot, but cost 22 ps of setup before repair, so it is
not used.

========================================  ==========  ===========  ===========  =====
Run                                       Overflow    Setup, GR    Setup, end   DRC
========================================  ==========  ===========  ===========  =====
0.5, 0.3, 0.2, no port buffers            9 edges     +4.1 ps      +11.8 ps     0
0.3, 0.2, 0.1, input buffers              1 edge      stopped      n/a          n/a
0.3, 0.2, 0.05, input buffers             0           -1.6 ps      +11.9 ps     0
========================================  ==========  ===========  ===========  =====

Sign-off trial
--------------

``signoff run signoff/rast_tile.toml --only slack,electrical,clocks`` on the
routed tile before the input buffers passed ``slack`` (30 of 30) and
``clocks`` (10 of 10), with setup slack +18.1 ps at SS, functional hold +7.0
ps at FF, shift-mode hold +2.2 ps at FF, 213.9 ps of mean clock arrival at
SS, 12.1 ps of skew and 17.8 ps of clock slew at TT. ``electrical`` failed on
port buffers::

  fail port_buffers: 138 ports meet logic with no buffer or pad between: drain_in_data[0], ...

On the tile of this record, with input buffers, ``slack`` passed 30 of 30
again, with setup slack +14.3 ps at SS, functional hold +4.9 ps at FF and
shift-mode hold +3.6 ps at FF. ``electrical`` failed on six scan outputs,
whose last flop also drives logic inside the tile::

  fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[4], scan_out[5], scan_out[6] and 1 more

``clocks`` had not ended on this tile when the record was written.

Open and unchecked
------------------

* Six ``scan_out`` ports still meet logic directly. A buffer on only those
  nets, placed at the pins, moved repair enough that global routing was left
  with one edge over capacity at the same spot (120.8, 29.6) um, which no
  adjustment cleared. A better fix is a scan stitch that never ends a chain on
  a flop with other loads, or an output buffer added at placement.
* The hot spot at (120.8, 29.6) um returns in every run at 110 to 113% of
  what detailed routing can fill, so small changes of the netlist can bring
  back one edge of overflow.
* Router DRC is the only layout check. KLayout DRC, LVS and IR drop are not
  run. ASAP7 has no antenna rules.
* Hold is repaired with the functional constraints only. Sign-off's
  shift-mode hold at FF is the smallest margin (+3.6 ps).
* ``signoff/rast_tile.toml`` needs no change for these files. The failure is
  the layout's, not the configuration's.
* The SS and FF SPEF files are one extraction, because the kit has one set of
  rules.
