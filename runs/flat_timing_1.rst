Flat timing across the hierarchy, run 1
=======================================

``make flat-timing`` reads the top's final netlist with all eight tiles
bound to the tile's routed netlist, the top's parasitics and each tile's by
instance path, the cell and SRAM Liberty of one corner and the top's SDC of
one mode, in one session for each corner and mode. It reports setup and
hold, and the late ``core_clk`` arrival at every register and SRAM clock pin
of the top and of all tiles. The run used the tile of route run 4 (728bae7)
and the top of route run 8 (56f4f1f)::

  make flat-timing FLAT_CORNERS=ss FLAT_THREADS=3
  make flat-timing FLAT_CORNERS=ff FLAT_THREADS=3

Every loaded driver was annotated; 217 drivers of nothing (unused adder
outputs and unread ports) have no wire.

Results
-------

====================================  ==========  ==========  ==========
Figure (ps)                           SS func     FF func     Limit
====================================  ==========  ==========  ==========
Setup WNS                             +14.6       +137.3      0
Hold WNS                              +16.6       +5.4        0
Insertion delay (latest sink)         444.5       299.1       650
Skew over 127,558 sinks               68.9        58.5        120
Neighbouring tiles, mean against      11.1        11.0        30
mean
Tile 0 against its boundary           11.2        7.8         30
registers
====================================  ==========  ==========  ==========

The earliest sink at both corners is a scan lockup latch
(``scan_lockup_25``, 375.5 ps at SS), which opens on the falling edge and
takes no part in functional timing; the earliest register is within the
top's 392.8 to 442.2 ps. The tile means lie between 421.3 and 436.5 ps at
SS. Each session took about 21 minutes and 10.6 GB.

Shift mode
----------

Both shift sessions stopped at the boundary tracing (``no top register
found at u_tile_w0/term_in``), before any figure was written. Tracing over
all arcs instead of the enabled ones, in a second run, stopped the same
way, so the cause lies elsewhere in the tracing with ``scan_en`` held high.
The shift mode's skew and insertion are therefore not measured by this
check; sign-off's own timing of the top passes both modes at every corner.
The item stands in ``signoff/pending`` as ``flat_timing_shift``.
